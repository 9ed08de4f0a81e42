Outlines
========

The outline of each level as last built. The slice's is its signed-off
routed outline; the top has not been routed to GDS, and its outline follows
the slice's width, so the figure below is the placed one on the first routed
slice (68.04 um wide) and will change when the top is rebuilt on the signed-off
slice.

============  =====================  ============  ===========  ============================
Level         Die (um)               Die (um2)     Core (um2)   Run
============  =====================  ============  ===========  ============================
kolda_slice   69.336 x 180.360       12,505.4      12,015.8     ``kolda_slice_signoff_pass``
kolda_lsu     257.202 x 370.170      95,209        (placed)     ``kolda_lsu_tree_slices_off``
============  =====================  ============  ===========  ============================
