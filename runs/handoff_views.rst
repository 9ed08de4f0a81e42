Hand-off views of both levels and their check
=============================================

``make handoff`` writes the views of the routed slice (``base``) and of the
third routed top (``kolda_lsu_routed_3``) into ``build/handoff/LEVEL/`` and
reads them back with ``scripts/check_views.py``. The runs below wrote into a
scratch folder (``HANDOFF_DIR``) with 4 threads. One top Liberty session with
its extraction took about 3.5 minutes and 1.5 GB, and the check of both
levels under 3 minutes.

================================  ===========================================================
View                              Written by
================================  ===========================================================
``LEVEL.gds``, ``LEVEL.v``        copies of the routed level's ``6_final.gds`` and ``6_final.v``
``kolda_slice.lef``               copy of the abstract that the top was built with
                                  (``flow/kolda_slice/abstract.tcl``)
``kolda_lsu.lef``                 ``flow/handoff/views.tcl``: every layer the top uses is
                                  obstructed, M6 but for its 62 reserved stripes, each widened
                                  by the layer's spacing
``LEVEL_CORNER.lib``              ``write_timing_model`` in a session of its own for each of
                                  slow, typ and fast, then the changes below
``LEVEL_CORNER_min.lib``          the same model with the early clock-to-output arcs, for
                                  ``read_liberty -min``
``LEVEL_CORNER.spef``             extracted in that session with the platform's RC rules,
                                  which hold one model for every corner
``LEVEL_CORNER.insertion``        the mean clock arrival at the level's registers, one line a
                                  clock (``clk``, and ``hclk`` at the top)
``LEVEL.sdc``, ``.func.sdc``,     copies of the constraints; the mode files source the first
``.shift.sdc``                    from their own folder
================================  ===========================================================

The check reads the LEF, the six Liberty files and the netlist in fresh
openroad and sta sessions with the platform, and compares their pins and
directions. It compares the M6 tracks that the LEF leaves open with those
that the layout check counts as reserved (under a stripe across the die) and
finds without a wire or strap. And it times the model alone, in a wrapper
netlist, against the routed level (netlist and parasitics of the corner) with
the same constraints at the slow and fast corners, port by port, within 1% of
the port's own time or 5 ps.

Failures on the way
-------------------

The first check of the slice failed on its Liberty pins::

    FAIL Liberty pins slow: 1500 pins against 1498 netlist ports: 2 pins not in the netlist, first VDD

``write_timing_model`` writes the supply pins as plain inputs. They are now
``pg_pin`` groups on a voltage map.

The model's timing at the ports failed five times, each for another cause.

#. With the SDC's derates in the routed session every port differed
   (slice, slow: ``cmd_fill_data[0]`` setup 446.9 ps routed, 466.6 ps
   model). ``write_timing_model`` times the level without the derates, and
   the routed slice without them gives 466.6 ps too. A parent applies its
   own derates to the model's arcs, so the check times both sides without
   them. The level's own derates are therefore not in the model.
#. The model has one clock-to-output arc an output, its latest, which a
   parent uses for hold too (slice, slow: 1,028 outputs outside,
   ``rsp_data[1]`` hold 350.5 ps routed, 370.4 ps model). A second, early arc
   in the same file was tried and did not work, because OpenSTA kept the
   first arc only. The early arcs now stand in ``LEVEL_CORNER_min.lib``,
   read with ``read_liberty -min``.
#. A model written after the session had timed the level with its derates
   came out 9 ps late at the slice's outputs (``rsp_data[1]`` at 2.88 fF:
   388.05 ps against 379.17 ps from a session that wrote the model first).
   ``write_timing_model`` swaps the derates out but keeps the delays computed
   with them. The session now removes the derates before its first timing.
   Without them, the insertion of the slice at the slow corner is 273.2 ps,
   against 273.5 ps as the midpoint of the derated arrivals.
#. At the top, outputs on long wires were up to 14 ps early in the model
   (``scan_out[16]`` hold 720.2 ps routed, 706.5 ps model), the rest within
   5 ps. ``write_timing_model`` gives the output driver's delay into the
   whole load as one lumped capacitance and leaves out the wire to the pin.
   Adding the wire's delay was tried and dropped, since at the slice's
   ``scan_out[3]`` it was 21.6 ps against an error of 3.2 ps. Each
   clock-to-output arc is now moved to the level's own arrival at the pin
   from the arc's clock, at the constraints' 3 fF plus the pin's own
   capacitance, keeping the table's slope. The first version read a pin's
   capacitance wrongly where a bus group followed it, which left
   ``wb_valid`` 48.8 ps and ``ahb_hrdata[0]`` 37.1 ps off. The moves are now
   up to 8.8 ps on the slice and 10.2 ps on the top, both at the slow corner.
#. ``rst_n`` differed by 495.1 ps at the slow corner and 315.0 ps at the
   fast one, and ``scan_en`` by 46.7 ps at the fast corner: the constraints
   bound ``rst_n`` and the paths between ``clk`` and ``hclk`` with
   ``set_max_delay -ignore_clock_latency``, and the model folds the
   register's clock latency into its arcs, so the same bound gives it the
   insertion on top. The check reads the constraints without
   ``-ignore_clock_latency`` on both sides, which compares these ports with
   the latency counted. A parent that bounds ``rst_n`` the same way must
   count the insertion too.

Result
------

The last run (``make handoff HANDOFF_DIR=...``, 11.5 minutes with every
Liberty view written again) ended with both levels passing, 13 checks each.

===============================  ==============================  ==============================
Check                            ``kolda_slice``                 ``kolda_lsu``
===============================  ==============================  ==============================
files                            18 of 18                        18 of 18
LEF pins against netlist ports   1,498 and 1,498, same names     2,841 and 2,841, same names
                                 and directions                  and directions
Liberty pins, six files          1,498 in each                   2,841 in each
M6 tracks open in the LEF        961 of 2,817                    1,922 of 5,783
free to the layout check         961                             1,922
model against routed, slow and   1,496 ports, largest            2,810 ports (2,809 for hold),
fast, setup and hold             difference 0.00 ps              largest difference 0.00 ps
clock insertion, slow, typical,  ``clk`` 273.2, 204.2, 164.8     ``clk`` 478.9, 368.2, 305.3;
fast (ps)                                                        ``hclk`` 78.1, 62.5, 52.9
===============================  ==============================  ==============================

The inputs agree because ``write_timing_model`` takes its setup and hold
margins from the same timing, and the outputs agree at the constraints'
load by construction, since their arcs were moved there. At another load
the table's slope is the driver's into a lumped load, while a long wire's
resistance adds to it. With 10 fF on every output in both sessions (slow
corner, sessions run by hand) 170 of the top's 1,167 outputs are more than
5 ps off, the worst ``scan_out[16]`` by 30.9 ps (setup) and 32.0 ps (hold),
and one of the slice's 1,028 (``scan_out[3]``, 6.9 and 8.1 ps). For a load
far from 3 fF the arcs of the long-wire outputs are estimates. Sessions that
swept the load in one timing session kept the first load's delays or dropped
the output net's parasitics, so the table could not be measured that way.

Bad inputs
----------

``tests/cases/view_faults.py`` writes a copy of a hand-off folder whose LEF
has lost one pin. On the slice's folder with ``rsp_data[5]`` dropped the
check ends with exit status 1::

    FAIL LEF pins: 1497 pins against 1498 netlist ports: 1 netlist ports missing, first rsp_data[5]
    views: 12 passed, 1 failed

``tests/cases/pin_order_faults.py`` writes a copy of a routed database with
one pin moved two tracks along its own edge, on its own layer. The layout
check's pin order fails on it at both levels (exit status 1), and on the
slice no other check does::

    FAIL pin order: 1498 signal pins against 1498 in kolda_slice.pins, 1 differ, first cmd_valid at east M4 90.108 um, not east M4 90.012 um
    FAIL pin order: 2841 signal pins against 2841 in kolda_lsu.pins, 1 differ, first req_valid at south M7 127.696 um, not south M7 127.568 um

On the routed databases themselves the pin order passes at both levels. The
top's layout check still fails its keep-outs (690 cells), as before.

Not checked
-----------

The typical corner's model is written but not timed against the routed
level. The slice views that the top was built with
(``build/flow/kolda_slice/views/``, from ``flow/kolda_slice/abstract.tcl``)
still have the two faults fixed here: the supply pins as plain inputs, and a
model written after a derated timing (9 ps late at the outputs). The top's
own timing in this check uses them. The SDC files that are handed over source
the sign-off command's ``sdc.tcl`` by its installed path.
