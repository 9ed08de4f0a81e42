Outlines
========

The outline of each level as last built. The slice's is its signed-off
routed outline (run ``kolda_slice_growth_signoff``, flow of commit 19def49).
The top's is that of its third routed layout, on that slice (run
``kolda_lsu_routed_3``, flow of commit 9b75462), whose detailed route has
no violation; it equals the second's, since the outline follows from the
slices' width and the spine and the floorplan did not change.

============  =====================  ============  ===========  ================================
Level         Die (um)               Die (um2)     Core (um2)   Run
============  =====================  ============  ===========  ================================
kolda_slice   68.040 x 180.360       12,271.7      11,788       ``kolda_slice_growth_signoff``
kolda_lsu     257.202 x 370.170      95,208.5      94,532       ``kolda_lsu_routed_3``
============  =====================  ============  ===========  ================================

Before, at a slice growth of 1.25, the slice was 69.336 x 180.360 um and the
top 259.794 x 370.170 um (runs ``kolda_slice_signoff_pass`` and
``kolda_lsu_routed``).
