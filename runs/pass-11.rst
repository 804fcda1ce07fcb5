==================================================================
pass-11: lane views with slew tables and variation at every input
==================================================================

1 Runs
======

The lane kept pass-10's layout: its stages read the same inputs, apart
from the routed ECO's scripts and the floorplan script, whose changes in
this pass concern the top alone. ``flow/floorplan.tcl`` was run again on
the lane by make and wrote a database identical byte for byte to
pass-10's; the lane's ECO was run again with the scripts of commit
``c80ae76`` at 4 threads in a scratch folder (``LEVEL=snap_lane openroad
flow/eco.tcl``), found no failing setup path for ``eco_setup_cells.tcl``
and wrote a database identical byte for byte to pass-10's
``6_1_eco.odb``, so make was given ``-o build/snap_lane/6_1_eco.odb`` for
the top's stages. The
lane's views were written again (``make abstract-lane NUM_THREADS=4``).
The top was built from synthesis: ``make NUM_THREADS=8 grt-top``, then
``make NUM_THREADS=12 gds-top``, from commit ``COMMIT``.

Figures at SS are with 5% OCV and setup uncertainty 3% of the period.

2 Changes for this pass
=======================

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Every ``clk_core`` data input of the lane view (79 pins) gets its
       setup and hold checks as tables over the input slew (5 to 160 ps),
       measured by ``scripts/lane_divided_arcs.tcl`` as for the
       divided-clock pins, in place of write_timing_model's scalars
       (``scripts/lane_view_arcs.py``)
     - write_timing_model measures a check at an ideal input edge. On
       pass-10's layout the top drove ``sg_ready`` of u_lane0 with a
       102 ps edge, and flat timing found the path from that pin 47 ps
       longer than the view's scalar check allowed: flat timing missed
       setup there by 29.7 ps while the sign-off by the view passed it
       with 17.0 ps.
   * - Every input check table of the view is measured with the lane's
       5% variation on cells and nets
     - A check arc at the top is a constant that the top's derates do not
       reach: without the variation the view left out 5% of the lane's
       paths behind each pin, 34 ps at ``sg_ready`` of u_lane0 (a 422 ps
       data path to a register 253 ps down the lane's tree).
   * - ``make check-lane-views`` compares the lanes' north pins too (the
       ``bm_``, ``sg_``, ``ctl_``, ``st_`` pins and ``div_sync``, by the
       worst path through each pin for each edge), and times both runs
       with 5% variation; ``tests/cases/lane_view_ideal_edge.py`` writes
       the failing case that puts write_timing_model's scalar back at
       ``sg_ready``
     - The check compared the south and reset pins only, so it could not
       see the ``sg_ready`` miss. A pin's slack property in flat timing
       read 37 ps above the worst path through it (u_lane2's
       ``bm_scan_word[20]``, SS), so paths are enumerated.
   * - ``jn_ready`` stands in the middle of the journal pin row
       (``journal_middle_pins``)
     - At the row's east end its 256 registers lay up to the row's width
       from it (pass-10: setup -16.2 ps at SS through 13 stages).
   * - A routed ECO step ``flow/eco_setup_cells.tcl`` after the swaps
       takes out each buffer on a failing setup path at SS whose output
       net holds 3 fF or less (its loads move to its input net in the
       database), sizes up each cell on a failing path whose output edge
       is slower than 60 ps to the same function's cell of at least twice
       the drive, legalizes the sized cells with every other cell locked,
       and routes the changed nets again; the detailed-route retry on
       DRT-1231 moved to ``flow/eco_route.tcl`` for both routing steps
     - Pass-10's ``jn_ready`` paths ran through three BUFx6f in series
       (53 ps), each driving 1.3 to 2.7 fF, with every cell SLVT. On
       pass-10's swapped database the removal alone took out 23 buffers
       and routed 10 nets again; worst setup at SS went from -16.4 to
       +0.9 ps (trial in a scratch folder). The resizer's
       ``remove_buffers`` stopped on GRT-0703 under incremental global
       routing, whether the wires were destroyed first or not. Pass-11's
       global route left three BUFx2 in series, each driving 24 loads of
       the collection tree (30 fF, edges of 165 to 241 ps), on a path at
       -53.7 ps; a like-footprint swap cannot size them.
   * - The top's functional setup cut from ``scan_in`` is taken out;
       flat timing cuts that check itself (reason ``flat_scan_in``)
     - The cut matched no path in pass-10's full sign-off (exceptions
       failed): the lane view has no functional arc at ``scan_in``. The
       lanes' scan flops check setup at SI whatever SE holds, so only
       flat timing needs it; the bench assertion ``scan_en_low_in_func``
       stands for it.
