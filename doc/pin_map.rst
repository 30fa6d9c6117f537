.. Written by scripts/pin_map/pin_map.py from build/handoff/lilypad_phb/lilypad_phb.lef.

.. list-table:: ``lilypad_phb``, 378.984 x 568.35 um, signal pins by edge
   :header-rows: 1

   * - edge
     - pins
     - first centre (um)
     - last centre (um)
     - layers
   * - north
     - 150
     - 115.984
     - 315.792
     - M7
   * - east
     - 628
     - 185.724
     - 382.620
     - M4
   * - south
     - 45
     - 115.984
     - 315.792
     - M7
   * - west
     - 628
     - 185.724
     - 382.620
     - M4

.. list-table:: North edge (x from the west edge)
   :header-rows: 1

   * - port
     - pins
     - first centre (um)
     - last centre (um)
     - layer
   * - ``scan_in[4:11]``
     - 8
     - 115.984
     - 119.504
     - M7
   * - ``scan_out[4:7]``
     - 4
     - 119.888
     - 121.168
     - M7
   * - ``scan_out[9:8]``
     - 2
     - 121.296
     - 121.424
     - M7
   * - ``scan_out[10:11]``
     - 2
     - 122.576
     - 122.832
     - M7
   * - ``vd_data[31:0]``
     - 32
     - 184.016
     - 189.072
     - M7
   * - ``vd_ready``
     - 1
     - 189.200
     - 189.200
     - M7
   * - ``vd_valid``
     - 1
     - 189.328
     - 189.328
     - M7
   * - ``rst_core_n``
     - 1
     - 189.456
     - 189.456
     - M7
   * - ``clk_core``
     - 1
     - 189.584
     - 189.584
     - M7
   * - ``clk_reg``
     - 1
     - 189.712
     - 189.712
     - M7
   * - ``rst_reg_n``
     - 1
     - 189.840
     - 189.840
     - M7
   * - ``reg_req``
     - 1
     - 189.968
     - 189.968
     - M7
   * - ``reg_ack``
     - 1
     - 190.096
     - 190.096
     - M7
   * - ``reg_write``
     - 1
     - 190.224
     - 190.224
     - M7
   * - ``reg_err``
     - 1
     - 190.352
     - 190.352
     - M7
   * - ``reg_addr[0:11]``
     - 12
     - 190.480
     - 192.912
     - M7
   * - ``reg_wdata[0:31]``
     - 32
     - 193.040
     - 197.008
     - M7
   * - ``reg_rdata[0:31]``
     - 32
     - 198.160
     - 202.128
     - M7
   * - ``scan_in[12:19]``
     - 8
     - 309.904
     - 312.720
     - M7
   * - ``scan_out[12:19]``
     - 8
     - 313.232
     - 315.792
     - M7

.. list-table:: East edge (y from the south edge)
   :header-rows: 1

   * - port
     - pins
     - first centre (um)
     - last centre (um)
     - layer
   * - ``out_tvalid[3]``
     - 1
     - 185.724
     - 185.724
     - M4
   * - ``out_tuser[39:30]``
     - 10
     - 186.012
     - 188.604
     - M4
   * - ``out_tready[3]``
     - 1
     - 188.892
     - 188.892
     - M4
   * - ``out_tlast[3]``
     - 1
     - 189.180
     - 189.180
     - M4
   * - ``out_tkeep[63:48]``
     - 16
     - 189.468
     - 193.788
     - M4
   * - ``out_tdata[511:384]``
     - 128
     - 194.076
     - 230.652
     - M4
   * - ``out_tvalid[2]``
     - 1
     - 232.908
     - 232.908
     - M4
   * - ``out_tuser[29:20]``
     - 10
     - 233.196
     - 235.788
     - M4
   * - ``out_tready[2]``
     - 1
     - 236.076
     - 236.076
     - M4
   * - ``out_tlast[2]``
     - 1
     - 236.364
     - 236.364
     - M4
   * - ``out_tkeep[47:32]``
     - 16
     - 236.652
     - 240.972
     - M4
   * - ``out_tdata[383:256]``
     - 128
     - 241.260
     - 277.836
     - M4
   * - ``out_tdata[0:127]``
     - 128
     - 290.508
     - 327.084
     - M4
   * - ``out_tkeep[0:15]``
     - 16
     - 327.372
     - 331.692
     - M4
   * - ``out_tlast[0]``
     - 1
     - 331.980
     - 331.980
     - M4
   * - ``out_tready[0]``
     - 1
     - 332.268
     - 332.268
     - M4
   * - ``out_tuser[0:9]``
     - 10
     - 332.556
     - 335.148
     - M4
   * - ``out_tvalid[0]``
     - 1
     - 335.436
     - 335.436
     - M4
   * - ``out_tdata[128:255]``
     - 128
     - 337.692
     - 374.268
     - M4
   * - ``out_tkeep[16:31]``
     - 16
     - 374.556
     - 378.876
     - M4
   * - ``out_tlast[1]``
     - 1
     - 379.164
     - 379.164
     - M4
   * - ``out_tready[1]``
     - 1
     - 379.452
     - 379.452
     - M4
   * - ``out_tuser[10:19]``
     - 10
     - 379.740
     - 382.332
     - M4
   * - ``out_tvalid[1]``
     - 1
     - 382.620
     - 382.620
     - M4

.. list-table:: South edge (x from the west edge)
   :header-rows: 1

   * - port
     - pins
     - first centre (um)
     - last centre (um)
     - layer
   * - ``scan_in[20:27]``
     - 8
     - 115.984
     - 119.504
     - M7
   * - ``scan_out[20:27]``
     - 8
     - 119.888
     - 122.832
     - M7
   * - ``mbist_fail``
     - 1
     - 188.944
     - 188.944
     - M7
   * - ``mbist_done``
     - 1
     - 189.072
     - 189.072
     - M7
   * - ``mbist_mode``
     - 1
     - 189.200
     - 189.200
     - M7
   * - ``test_mode``
     - 1
     - 189.328
     - 189.328
     - M7
   * - ``scan_en``
     - 1
     - 189.456
     - 189.456
     - M7
   * - ``scan_in[0:3]``
     - 4
     - 189.584
     - 189.968
     - M7
   * - ``scan_out[0:3]``
     - 4
     - 190.096
     - 190.480
     - M7
   * - ``scan_in[28:35]``
     - 8
     - 309.904
     - 312.720
     - M7
   * - ``scan_out[28:35]``
     - 8
     - 313.232
     - 315.792
     - M7

.. list-table:: West edge (y from the south edge)
   :header-rows: 1

   * - port
     - pins
     - first centre (um)
     - last centre (um)
     - layer
   * - ``in_tdata[256:383]``
     - 128
     - 185.724
     - 222.300
     - M4
   * - ``in_tkeep[32:47]``
     - 16
     - 222.588
     - 226.908
     - M4
   * - ``in_tlast[2]``
     - 1
     - 227.196
     - 227.196
     - M4
   * - ``in_tready[2]``
     - 1
     - 227.484
     - 227.484
     - M4
   * - ``in_tuser[20:29]``
     - 10
     - 227.772
     - 230.364
     - M4
   * - ``in_tvalid[2]``
     - 1
     - 230.652
     - 230.652
     - M4
   * - ``in_tdata[384:511]``
     - 128
     - 232.908
     - 269.484
     - M4
   * - ``in_tkeep[48:63]``
     - 16
     - 269.772
     - 274.092
     - M4
   * - ``in_tlast[3]``
     - 1
     - 274.380
     - 274.380
     - M4
   * - ``in_tready[3]``
     - 1
     - 274.668
     - 274.668
     - M4
   * - ``in_tuser[30:39]``
     - 10
     - 274.956
     - 277.548
     - M4
   * - ``in_tvalid[3]``
     - 1
     - 277.836
     - 277.836
     - M4
   * - ``in_tvalid[1]``
     - 1
     - 290.508
     - 290.508
     - M4
   * - ``in_tuser[19:10]``
     - 10
     - 290.796
     - 293.388
     - M4
   * - ``in_tready[1]``
     - 1
     - 293.676
     - 293.676
     - M4
   * - ``in_tlast[1]``
     - 1
     - 293.964
     - 293.964
     - M4
   * - ``in_tkeep[31:16]``
     - 16
     - 294.252
     - 298.572
     - M4
   * - ``in_tdata[255:128]``
     - 128
     - 298.860
     - 335.436
     - M4
   * - ``in_tvalid[0]``
     - 1
     - 337.692
     - 337.692
     - M4
   * - ``in_tuser[9:0]``
     - 10
     - 337.980
     - 340.572
     - M4
   * - ``in_tready[0]``
     - 1
     - 340.860
     - 340.860
     - M4
   * - ``in_tlast[0]``
     - 1
     - 341.148
     - 341.148
     - M4
   * - ``in_tkeep[15:0]``
     - 16
     - 341.436
     - 345.756
     - M4
   * - ``in_tdata[127:0]``
     - 128
     - 346.044
     - 382.620
     - M4

.. list-table:: Supply pins
   :header-rows: 1

   * - net
     - use
     - layers
     - shapes
   * - ``VDD``
     - power
     - M9
     - 12
   * - ``VSS``
     - ground
     - M9
     - 11
