Flat timing of the first routed top
===================================

``TOP_VARIANT=base scripts/flat_timing.sh`` on the top of run
``kolda_lsu_routed`` (flow of commit 3439d7d) and the signed-off slice,
each slice instance with the slice's parasitics, both modes, slow and fast
corners: 132 checks passed, 28 failed. The failing lines::

   FAIL  func/slow    setup_wns                          -198.6        >=0  
   FAIL  func/slow    setup_tns                        -51952.2        >=0  
   FAIL  func/slow    hold_wns                            -43.4        >=0  
   FAIL  func/slow    hold_tns                          -3552.6        >=0  
   FAIL  func/slow    u_slice0_input_max                  955.4    <=823.2  worst scan_in[0], 463 pass, 4 fail, 0 untimed
   FAIL  func/slow    u_slice0_output_min                 119.7      <=0.0  worst rsp_data[294], 163 pass, 865 fail, 0 untimed
   FAIL  func/slow    u_slice1_input_max                  848.9    <=823.2  worst cmd_offset[53], 464 pass, 3 fail, 0 untimed
   FAIL  func/slow    u_slice1_output_min                 145.2      <=0.0  worst rsp_data[295], 309 pass, 719 fail, 0 untimed
   FAIL  func/slow    u_slice2_input_min                  -19.6      >=0.0  worst scan_in[0], 463 pass, 4 fail, 0 untimed
   FAIL  func/slow    u_slice3_input_min                  -68.3      >=0.0  worst scan_in[2], 432 pass, 35 fail, 0 untimed
   FAIL  func/fast    hold_wns                            -59.2        >=0  
   FAIL  func/fast    hold_tns                         -19595.5        >=0  
   FAIL  func/fast    u_slice0_output_min                  92.0      <=0.0  worst rsp_data[294], 103 pass, 925 fail, 0 untimed
   FAIL  func/fast    u_slice1_output_min                 112.4      <=0.0  worst rsp_data[294], 57 pass, 971 fail, 0 untimed
   FAIL  func/fast    u_slice2_input_min                  -30.6      >=0.0  worst scan_in[0], 343 pass, 124 fail, 0 untimed
   FAIL  func/fast    u_slice3_input_min                  -67.0      >=0.0  worst scan_in[2], 206 pass, 261 fail, 0 untimed
   FAIL  shift/slow   hold_wns                            -43.4        >=0  
   FAIL  shift/slow   hold_tns                          -3190.8        >=0  
   FAIL  shift/slow   u_slice0_output_min                 119.7      <=0.0  worst rsp_data[294], 163 pass, 865 fail, 0 untimed
   FAIL  shift/slow   u_slice1_output_min                 145.2      <=0.0  worst rsp_data[295], 309 pass, 719 fail, 0 untimed
   FAIL  shift/slow   u_slice2_input_min                  -19.6      >=0.0  worst scan_in[0], 463 pass, 4 fail, 0 untimed
   FAIL  shift/slow   u_slice3_input_min                  -68.3      >=0.0  worst scan_in[2], 432 pass, 35 fail, 0 untimed
   FAIL  shift/fast   hold_wns                            -57.6        >=0  
   FAIL  shift/fast   hold_tns                         -18969.4        >=0  
   FAIL  shift/fast   u_slice0_output_min                  92.0      <=0.0  worst rsp_data[294], 103 pass, 925 fail, 0 untimed
   FAIL  shift/fast   u_slice1_output_min                 112.4      <=0.0  worst rsp_data[294], 57 pass, 971 fail, 0 untimed
   FAIL  shift/fast   u_slice2_input_min                  -30.6      >=0.0  worst scan_in[0], 343 pass, 124 fail, 0 untimed
   FAIL  shift/fast   u_slice3_input_min                  -67.0      >=0.0  worst scan_in[2], 206 pass, 261 fail, 0 untimed

The setup figure equals sign-off's slack check on the same layout
(-198.6 ps). At the slices' pins, the lower slices' response outputs
(``rsp_data``) miss their minimum-delay budget by up to 145.2 ps, the upper
slices' scan inputs miss theirs by up to 68.3 ps in both modes, and a few
inputs of the lower slices (``scan_in[0]``, ``cmd_offset[53]``) miss their
maximum-delay budget by up to 132.2 ps.
