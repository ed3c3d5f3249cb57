Gray-pointer report
===================

``make gray-report`` on the final routed databases of route_part_r3 and
route_top_r5 (the clean sign-off build of runs/signoff_r1.rst, code of
commit 38c30a6), timed flat in sta: both netlists linked, the top's SPEF at
the top and the partition's in each copy, func mode, one corner a session.
A bit's delay runs from its launching pointer register's clock pin, at its
latest arrival, to the synchronizer's first stage. The limits are 941 ps a
bit and 200 ps of spread between a bus's bits. Both corners end with
``RESULT PASS 16 buses``.

Bit 3 is the worst bit of every bus. It is launched by the count's top
bit, with which synthesis merges the top Gray bit. The four copies give the
same figures, since the pointers and synchronizers lie inside the one
partition layout and each delay counts from the launching register's own
clock pin.

========================== ============================ ============================
bus                        SS: worst bit, delay, spread FF: worst bit, delay, spread
========================== ============================ ============================
u_part0/u_buffer0/read     bit 3, 108.2 ps, 15.8 ps     bit 3, 55.5 ps, 9.4 ps
u_part0/u_buffer0/write    bit 3, 104.7 ps, 15.1 ps     bit 3, 54.1 ps, 8.5 ps
u_part0/u_buffer1/read     bit 3, 107.4 ps, 17.3 ps     bit 3, 55.3 ps, 10.0 ps
u_part0/u_buffer1/write    bit 3, 112.6 ps, 21.1 ps     bit 3, 58.4 ps, 11.3 ps
u_part1/u_buffer0/read     bit 3, 108.2 ps, 15.8 ps     bit 3, 55.5 ps, 9.4 ps
u_part1/u_buffer0/write    bit 3, 104.7 ps, 15.1 ps     bit 3, 54.1 ps, 8.5 ps
u_part1/u_buffer1/read     bit 3, 107.4 ps, 17.3 ps     bit 3, 55.3 ps, 10.0 ps
u_part1/u_buffer1/write    bit 3, 112.6 ps, 21.1 ps     bit 3, 58.4 ps, 11.3 ps
u_part2/u_buffer0/read     bit 3, 108.2 ps, 15.8 ps     bit 3, 55.5 ps, 9.4 ps
u_part2/u_buffer0/write    bit 3, 104.7 ps, 15.1 ps     bit 3, 54.1 ps, 8.5 ps
u_part2/u_buffer1/read     bit 3, 107.4 ps, 17.3 ps     bit 3, 55.3 ps, 10.0 ps
u_part2/u_buffer1/write    bit 3, 112.6 ps, 21.1 ps     bit 3, 58.4 ps, 11.3 ps
u_part3/u_buffer0/read     bit 3, 108.2 ps, 15.8 ps     bit 3, 55.5 ps, 9.4 ps
u_part3/u_buffer0/write    bit 3, 104.7 ps, 15.1 ps     bit 3, 54.1 ps, 8.5 ps
u_part3/u_buffer1/read     bit 3, 107.4 ps, 17.3 ps     bit 3, 55.3 ps, 10.0 ps
u_part3/u_buffer1/write    bit 3, 112.6 ps, 21.1 ps     bit 3, 58.4 ps, 11.3 ps
========================== ============================ ============================

The worst bit is 112.6 ps at SS and 58.4 ps at FF, and the largest spread
21.1 ps at SS and 11.3 ps at FF. The full lines, with every bit's delay,
are in ``build/checks/gray/SS.rpt`` and ``FF.rpt``.
