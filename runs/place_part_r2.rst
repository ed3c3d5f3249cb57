Partition placement, run 2
==========================

The partition after the RLS arithmetic was narrowed and the engine rebuilt
(76,829 cells). Placement came within the target of -47 ps at SS but the
constraint check failed on the supplies:

::

    wns max -22.97
    Startpoint: u_rls/pick_slot[2]$_DFF_P_
    Endpoint: u_rls/next_im[18]$_DFFE_PP_
    FAIL u_rls/place2255/VDD has no POWER net

The 2,682 buffers that ``repair_design`` inserted never got their supply
pins connected, because ``global_connect`` ran only in the supply-grid step.
``flow/place/place.tcl`` now connects them after legalization. The worst path
was the engine's row-input select into the rotation operands, which the next
engine version removed by keeping row inputs in the factor memories.
