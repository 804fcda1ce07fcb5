============================================================
pass-5: Banded top grid, slew margin and hold at memory pins
============================================================

1 Runs
======

The top was built from synthesis to global route with ``make
NUM_THREADS=8 build/snap_top/5_2_grt.odb`` in a new build folder, on the
working tree of commit d74a995 with the changes of section 2. The lane was
held from pass-4 (its LEF and timing views, ``make -o``), since it was built
on the files of commit e3f906e and none of its inputs changed in content.
The top's configuration was edited between synthesis and the power grid
(comments and the two settings of section 2 that act at global route and
after the tree), so its synthesis and floorplan stamps are older than the
file; neither stage reads the changed settings. This pass judged the grid
and the repair at global route and was not routed; pass-6 took its
placement.

Figures at SS are with 5% OCV and setup uncertainty 3% of the period.

2 Changes in the flow for this pass
===================================

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The top's M6 straps by row band (``grid_strap_bands``): 0.544 um
       every 2.7 um a net over the lanes and from the bitmap memories up,
       one 0.16 um pair every 5.4 um in the band between; M7 0.544 um
       every 2.16 um a net (was 2.7 um)
     - Pass-4's grid took 52% of the M6 tracks, and the nets of the lane
       ports and the collection tree in the band above the lanes detoured
       on M2 to M5 (pass-4, section 4.3). In trial on pass-3's routed top
       the banded grid gave 1.86% (VDD) and 1.87% (VSS) of drop with
       sign-off's IR steps and takes 9.6% of the band's M6 tracks.
   * - Slew and capacitance repaired with 30% to spare where a level
       repairs on placement estimates (``repair_margin``)
     - Pass-4's global route read 1,390 pins over the 320 ps slew limit,
       median 359 ps, after a repair with 15% to spare.
   * - The FF hold repair gives the memories' clock pins a hold
       uncertainty of 25 ps in place of the clock's 10 ps
       (``hold_pin_uncertainty``)
     - Pass-3's routed top missed hold at FF by 8.4 ps at 23 bitmap
       address pins before its ECO. The memories' clock pins hang on the
       register tree's leaves and arrive about 58 ps after the launching
       merge registers on placement estimates, so their hold changes most
       between placement and routing.

3 Figures
=========

The top's figures by stage are given in the following table, with
pass-4's beside them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ps)
     - pass-4
   * - placement with scan
     - 44,700
     - -53.8
     - -53.8
   * - clock tree, SS repair
     - 47,923
     - -5.8
     - -5.8
   * - FF hold repair
     - 52,148 (+4,225)
     - hold met at FF
     - 51,033 (+3,112)
   * - global route and repair
     - 54,124
     - -34.0, 522 endpoints, TNS -6,187.9
     - -39.7, 595 endpoints, TNS -8,830.7

The global route's first pass needed 57 overflow-removal rounds (pass-4:
100) and 13 minutes (22), and ended with no overflow. The wire fell by
5.4% to 864,676 um:

.. code-block:: text

   M6              1118401        171867           15.37%             0 /  0 /  0
   M7              1129536         10206            0.90%             0 /  0 /  0
   Total          10760660       1289106           11.98%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 864676 um
   [INFO GRT-0303] Global routing runtime = 00:13:06

The wider slew margin did not reach the routed estimates: 1,142 pins stay
over 320 ps (median 382 ps, worst 1,092 ps). Their nets were listed from
the database (514 nets): almost all are two-load nets driven by the x1
output of a scan flop of the lane ports or the collection tree
(``u_port2.beat_data_q[177]_reg``, ``u_collection.u_pair3.out_payload_q``),
whose global routes run 250 to 400 um of guides in the band above the
lanes, where the placement estimate sees tens of microns. The weak driver,
not the wire's resistance, sets most of the slew, so a strong buffer beside
the driver is the repair; pass-6 adds it after the global route.

The extra hold uncertainty at the memories' clock pins added 1,113 hold
cells at FF. The memory clock pins' arrival also shows the top tree's
spread: the latest sinks are the journal column's registers and memories,
up to 78 ps after the mean (pass-4's tree, measured per unit and by
position on its clock-tree database).

4 What was not run
==================

The top was not detail-routed in this pass, so no sign-off check that
needs a routed layout ran on it. Its global route with a setup miss of
34 ps and the slew misses above was not a design to route; pass-6 took
this placement.
