Global route: layer adjustments
===============================

grt-1 routed the clock-tree database (181,487 cells) with the platform's adjustment of 0.25 on M2 to M7. It ended with
25 gcell edges over their adjusted capacity, one track each, all of them with free tracks left::

    M4             1364327        616523           45.19%             1 /  0 /  3
    M6              890940        416370           46.73%             1 /  0 / 22

22 of the 25 were on M6, in gcells under the M6 supply straps (5.4 um pitch), whose tracks already count as blocked.
M5 to M7 have no pins to reach, so they need less of a reserve than the pin layers. grt-2 keeps 0.25 on M2 to M4 and
takes 0.15 on M5 to M7.

=============================== ========= =========
Figure                          grt-1     grt-2
=============================== ========= =========
overflow, first route (tracks)  25        6
overflow after repair (tracks)  25        5
usage M4 / M6 (%)               45 / 47   45 / 41
setup WNS, slow (ps)            32.6      33.2
worst hold, fast (ps)           5.1       6.2
run time                        44 s      34 s
=============================== ========= =========

The five edges that are left lie at the pin edges of page banks 2 and 6 (x = 159.6 um) and in the crossbar east of
the page banks (x = 206 um), each one track over with free tracks beside it. Detailed routing closed on them without
a marker (detail_route.rst). A run with a smaller adjustment on M4 was not tried.
