Top drc and lvs on the second routed top
========================================

The two checks that had not been run to the end on any top, run on the
second routed top (run ``kolda_lsu_routed_2``, flow of commit 19def49), each
with its own ``--out``:

- ``signoff run signoff/kolda_lsu.toml --only drc --out build/signoff/kolda_lsu.drc``,
  with nothing else on the machine for its first 12 minutes and a top
  placement beside it after that;
- ``signoff run signoff/kolda_lsu.toml --only lvs --out build/signoff/kolda_lsu.lvs``,
  with a top placement beside it.

Neither needed the memory that stopped them on the first top: the drc run
held at most about 7 GB of the machine (its windows run as separate deck
processes of about 0.45 GB each), and the lvs run less than 6 GB. The earlier
stops came with other runs beside them; their cause is not known.

drc
---

1,208 s; 3 of 18 items pass. The GDS has every wire, via, pin and cell of the
database (items ``gds/wires`` and ``gds/cells``), and the deck ran its 258
rules on 198 of the die's 988 windows.

==================  =======  ============================================
Rule                Markers  First at (um)
==================  =======  ============================================
M4.S.2              252      (136.57, 77.68)
M4.AUX.3 (bend)     181      (133.27, 70.20)
M4.S.1              160      (136.39, 73.20)
V4.S.1-2-3          61       (118.60, 72.92)
M5.S.2              32       (162.64, 168.75)
V5.S.1-2-3          11       (112.93, 59.40)
V6.S.1-2-3          6        (111.82, 124.20)
M6.S.1              4        (109.70, 122.33)
V3.S.2              4        (104.75, 117.98)
M6.S.2              2        (111.25, 123.98)
M7.S.2              2        (111.82, 124.21)
M2.S.6              1        (177.11, 148.33)
M3.S.6              1        (95.75, 9.16)
V3.S.1              1        (104.75, 117.99)
V3.W.1              1        (113.13, 180.91)
==================  =======  ============================================

719 markers in all in the windows drawn. They lie in the lower spine, where
the router left its 7,387 violations, and are of the same kinds as the
routing check's items (end-of-line and spacing on M4, cut spacing on V4 to
V6). The run notes 149,572 markers in 17 rules that the kit's own blocks
break too, which it does not judge, and that the lane-group and tag macros
are black boxes taken as their LEF pins.

lvs
---

476 s; 6 of 7 items pass: the GDS against the database, wells (every n-well
reaches a tap), devices (no shape on a device layer over the cells), ports
(all 2,843 labelled on their pins) and opens (none of 77,120 nets open). The
shorts item fails: 326 shorts, among them VDD to VSS through two signal nets
(``_00145_``, ``_00267_``), and nets of the lower spine to ``wb_data`` bits.
They are where the router left its shorts (841 in the routing check). The
kit has no LVS deck, so the run traces the GDS's metal and vias to the cells'
pins and extracts no device, and it traces to the slices' pins without
checking inside them.
