Release 1.1 ECO
===============

These are the patches and scripts of the functional ECO that made release
1.1 from release 1.0's routed top (``runs/eco_r1.rst``). Release 1.2 builds
both levels from the RTL, which holds the change, so nothing in the build or
in CI reads this folder.

They run at commit 22d3983, where each file sits at its path below this
folder (``eco/rtl.patch``, ``flow/eco.mk``, ``signoff/pimc_top_eco.toml`` and
so on). There ``make -k signoff THREADS=8`` from an empty build folder builds
release 1.0's levels and then the ECO.
