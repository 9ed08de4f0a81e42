Outlines
========

The outline of each level as last built. The slice's is its signed-off
routed outline (run ``kolda_slice_growth_signoff``, flow of commit 19def49).
The top's is that of its second routed layout, on that slice (run
``kolda_lsu_routed_2``, flow of commit 19def49), whose detailed route still
has violations; the outline follows from the slices' width and the spine,
so it stands unless the floorplan changes.

============  =====================  ============  ===========  ================================
Level         Die (um)               Die (um2)     Core (um2)   Run
============  =====================  ============  ===========  ================================
kolda_slice   68.040 x 180.360       12,271.7      11,788       ``kolda_slice_growth_signoff``
kolda_lsu     257.202 x 370.170      95,208.5      (routed)     ``kolda_lsu_routed_2``
============  =====================  ============  ===========  ================================

Before, at a slice growth of 1.25, the slice was 69.336 x 180.360 um and the
top 259.794 x 370.170 um (runs ``kolda_slice_signoff_pass`` and
``kolda_lsu_routed``).
