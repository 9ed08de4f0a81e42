Hold ECO stage: trial on the routed slice
=========================================

``flow/kolda_lsu/eco.tcl`` (make eco) was tried on a copy of the signed-off
slice's ``6_final.odb``, since no routed top existed yet, in a scratch work
folder with 4 threads. The slice passes sign-off with +0.5 ps of hold, so the
10 ps hold margin gave the script work to do.

=======================================  ==========================================
Step                                     Result
=======================================  ==========================================
hold endpoints within the margin         68 pins, all given enough cells (none
(extracted parasitics, fast corner)      limited by setup)
delay cells inserted and legalized       68 ``HB4xp67``, every other cell locked;
                                         with a site kept free on each side, the
                                         largest move was 22.7 um
wires destroyed                          68 nets (first try), 397 and 415 with
                                         the nets of the cells within 1 um in
                                         the row
detailed routing, pass 0                 0 violations up to 20% of the die, 962
                                         (first try) to 2,094 at the end, about
                                         10 minutes a pass
detailed routing, pass 2                 stopped: DRT-1231, no access point on
                                         ``u_align.rsp_data[168]$_SDFF_PN0_/D``
=======================================  ==========================================

The stop came on the same pin in four runs: without the neighbours' nets,
with them, with the new cells kept a site apart, and in a router session of
its own on the edited database written before routing. Routing that pin's
net again (the script's retry) did not help. In the edited database the
pin's net (``_03605_``, from its driver in the same row) still has its wires,
and the nearest new cell stands 1.0 um to the side and four rows away. The
cause is not found, so the stage does not yet give a routed database; the top's first
pass does not use it.
