Outlines
========

The outline of each level as last built. The slice's is its signed-off
routed outline. The top's is that of its first routed layout on the
signed-off slice (run ``kolda_lsu_routed``, flow of commit 3439d7d), whose
detailed route still has violations; the outline follows from the slices'
width and the spine, so it stands unless the floorplan changes.

============  =====================  ============  ===========  ============================
Level         Die (um)               Die (um2)     Core (um2)   Run
============  =====================  ============  ===========  ============================
kolda_slice   69.336 x 180.360       12,505.4      12,015.8     ``kolda_slice_signoff_pass``
kolda_lsu     259.794 x 370.170      96,168        (routed)     ``kolda_lsu_routed``
============  =====================  ============  ===========  ============================
