Slice detailed route: signal pins against the M6 strap ends
===========================================================

With the macro pins on the M4 tracks the slice's third routing run passed the
point where the first two stopped, but its violations stopped falling at 44
after 17 passes, and the 18th pass took over 7 minutes and 17 GB. The run
was stopped there.

All markers were on M6 at the east edge (x = 67.43 to 67.47 um), between
signal pins and the VDD and VSS straps. From the report after pass 15::

   violation type: Short
     srcs: net:rsp_data[599] net:VDD
     bbox = (67.4290, 103.6760) - (67.4680, 103.6880) on Layer M6

=========================  =====
Rule                       Count
=========================  =====
Metal Spacing              63
Lef58SpacingEndOfLine      25
Lef58EolKeepOut            11
Short                      5
=========================  =====

Diagnosis
---------

The M6 straps run to x = 67.468 um (VDD) and 67.500 um (VSS), 40 to 72 nm
short of the M6 signal pins, which start at x = 67.54 um. The pin
``rsp_data[599]`` spans y = 103.676 to 103.708 um and the VDD strap beside
it y = 103.400 to 103.688 um, so the pin's only way in runs into the strap's
end. The floorplan chooses M6 pin tracks 0.2 um clear of the straps where
the M6 plan expects them, but the straps that pdngen draws do not stand
there: in this period the pair spans y = 103.016 to 103.688 um, 0.4 um above
the middle of the free band between the reserved stripes, and with VSS below
VDD. About a third of the M6 pins then fall beside a strap's end.

Fix
---

``flow/kolda_slice/trim_straps.tcl`` (the slice's ``PRE_GLOBAL_ROUTE_TCL``)
ends every M6 strap, its supply pin and its end vias 1 um inside the east
edge, which leaves each pin 0.5 um to drop to M5. It was applied to this
run's globally routed database and detailed routing was run again from it.
The lasting fix is to make the pin plan and pdngen agree on where the straps
stand. That moves either the slice's signal pins or its supply pins, and the
top must follow.

=========================  ================  =================
Figure                     Straps to edge    Straps trimmed
=========================  ================  =================
setup WNS at global route  +0.3 ps           +0.3 ps (same)
hold buffers, tree and     214 and 976       214 and 976
global route
DRT passes                 17 (stopped)      4, stopped in the 5th
violations after pass 4    106               36
strap-to-pin markers       44 of 44          none
=========================  ================  =================

The trimmed run was limited to 12 passes. Its fifth pass had run 7 minutes
at 23 GB with 26 markers left when the round's time ran out, and it was
stopped, so no routed database was written. The 36 markers after pass 4 are 30 on M6 and 6 on M2 to
M4. The M6 ones are again at the pin edge, now between signal pins and the
reserved stripes' routing obstruction, for example::

   Metal Spacing  srcs: obstruction:  net:rsp_data[57]
   bbox = (67.4770, 8.8600) - (68.0400, 8.8920) on Layer M6

The pin ``rsp_data[57]`` starts at y = 8.860 um, where the stripe's
obstruction ends. The pin plan must keep M6 pins a track clear of the
stripes as well as of the straps.
