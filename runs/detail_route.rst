Detailed route: pin access of the page banks
============================================

drt-1 left 1,487 markers after four rounds, and extraction then refused the layout (347 opens and shorts). All but
a dozen sat in two columns::

    Violations left: 688 Metal Spacing on M4, 312 Short on M4, 208 Lef58EolKeepOut on M4, 104 Lef58EolKeepOut on M5,
    35 Cut Spacing on V5, 30 Short on M5, 29 Lef58SpacingEndOfLine on M5, 16 Lef58EolKeepOut on M6.
      32 at ( 172.80 151.25 ) - ( 172.90 152.77 ): more nets than tracks
      31 at ( 132.18 129.65 ) - ( 132.29 130.98 ): pins or wires hemmed in by obstructions or supply wires

x = 132.19 and 172.80 um are the pin edges of the unmirrored page banks (1, 3, 5 and 7). The register file's pins
are 24 nm squares on M4, 0.144 um apart, with its M4 supply stripes starting 24 nm behind them. In these four banks
an M5 track runs right over the pin column (x = 132.204 um), so the router dropped a via on each pin and stacked them
along that one track. The mirrored banks have no track over their pins, and the count-table banks have an M5 supply
strap there, so the router reached those pins on M4 from the channel, cleanly.

drt-2 blocks M5 over every register file's pin column, 12 nm either side of the pins, before global routing. The
pins are then reached as the clean ones were.

=============================== ========= =========
Figure                          drt-1     drt-2
=============================== ========= =========
markers after routing           1,487     0
rounds                          4         4
run time                        56 s      51 s
peak memory                     3.8 GB    3.7 GB
extraction                      refused   clean
=============================== ========= =========

The router's check of drt-2 also named two shorts that it does not count, between the blockage and the M5 VSS
strap over the pin columns of count-table banks 1 and 3, which that strap already covers. The blockage now leaves out
every column that a supply strap on M5 crosses, and the check is clean.

After drt-2 the ECO stage found nothing to repair by the flow's constraints (setup +38.6 ps at the slow corner, hold
+1.1 ps at the fast corner), and the router's check on the filled layout found no marker. Sign-off's routing and DRC
checks were not run on it.
