.. Written by scripts/pin_map/pin_map.py from build/pin_map/lilypad_phb.lef.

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
     - 183.564
     - 384.780
     - M4
   * - south
     - 45
     - 115.984
     - 315.792
     - M7
   * - west
     - 628
     - 183.564
     - 384.780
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
     - 183.564
     - 183.564
     - M4
   * - ``out_tuser[39:30]``
     - 10
     - 183.852
     - 186.444
     - M4
   * - ``out_tready[3]``
     - 1
     - 186.732
     - 186.732
     - M4
   * - ``out_tlast[3]``
     - 1
     - 187.020
     - 187.020
     - M4
   * - ``out_tkeep[63:48]``
     - 16
     - 187.308
     - 191.628
     - M4
   * - ``out_tdata[511:384]``
     - 128
     - 191.916
     - 228.492
     - M4
   * - ``out_tvalid[2]``
     - 1
     - 230.748
     - 230.748
     - M4
   * - ``out_tuser[29:20]``
     - 10
     - 231.036
     - 233.628
     - M4
   * - ``out_tready[2]``
     - 1
     - 233.916
     - 233.916
     - M4
   * - ``out_tlast[2]``
     - 1
     - 234.204
     - 234.204
     - M4
   * - ``out_tkeep[47:32]``
     - 16
     - 234.492
     - 238.812
     - M4
   * - ``out_tdata[383:256]``
     - 128
     - 239.100
     - 275.676
     - M4
   * - ``out_tdata[0:127]``
     - 128
     - 292.668
     - 329.244
     - M4
   * - ``out_tkeep[0:15]``
     - 16
     - 329.532
     - 333.852
     - M4
   * - ``out_tlast[0]``
     - 1
     - 334.140
     - 334.140
     - M4
   * - ``out_tready[0]``
     - 1
     - 334.428
     - 334.428
     - M4
   * - ``out_tuser[0:9]``
     - 10
     - 334.716
     - 337.308
     - M4
   * - ``out_tvalid[0]``
     - 1
     - 337.596
     - 337.596
     - M4
   * - ``out_tdata[128:255]``
     - 128
     - 339.852
     - 376.428
     - M4
   * - ``out_tkeep[16:31]``
     - 16
     - 376.716
     - 381.036
     - M4
   * - ``out_tlast[1]``
     - 1
     - 381.324
     - 381.324
     - M4
   * - ``out_tready[1]``
     - 1
     - 381.612
     - 381.612
     - M4
   * - ``out_tuser[10:19]``
     - 10
     - 381.900
     - 384.492
     - M4
   * - ``out_tvalid[1]``
     - 1
     - 384.780
     - 384.780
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
     - 183.564
     - 220.140
     - M4
   * - ``in_tkeep[32:47]``
     - 16
     - 220.428
     - 224.748
     - M4
   * - ``in_tlast[2]``
     - 1
     - 225.036
     - 225.036
     - M4
   * - ``in_tready[2]``
     - 1
     - 225.324
     - 225.324
     - M4
   * - ``in_tuser[20:29]``
     - 10
     - 225.612
     - 228.204
     - M4
   * - ``in_tvalid[2]``
     - 1
     - 228.492
     - 228.492
     - M4
   * - ``in_tdata[384:511]``
     - 128
     - 230.748
     - 267.324
     - M4
   * - ``in_tkeep[48:63]``
     - 16
     - 267.612
     - 271.932
     - M4
   * - ``in_tlast[3]``
     - 1
     - 272.220
     - 272.220
     - M4
   * - ``in_tready[3]``
     - 1
     - 272.508
     - 272.508
     - M4
   * - ``in_tuser[30:39]``
     - 10
     - 272.796
     - 275.388
     - M4
   * - ``in_tvalid[3]``
     - 1
     - 275.676
     - 275.676
     - M4
   * - ``in_tvalid[1]``
     - 1
     - 292.668
     - 292.668
     - M4
   * - ``in_tuser[19:10]``
     - 10
     - 292.956
     - 295.548
     - M4
   * - ``in_tready[1]``
     - 1
     - 295.836
     - 295.836
     - M4
   * - ``in_tlast[1]``
     - 1
     - 296.124
     - 296.124
     - M4
   * - ``in_tkeep[31:16]``
     - 16
     - 296.412
     - 300.732
     - M4
   * - ``in_tdata[255:128]``
     - 128
     - 301.020
     - 337.596
     - M4
   * - ``in_tvalid[0]``
     - 1
     - 339.852
     - 339.852
     - M4
   * - ``in_tuser[9:0]``
     - 10
     - 340.140
     - 342.732
     - M4
   * - ``in_tready[0]``
     - 1
     - 343.020
     - 343.020
     - M4
   * - ``in_tlast[0]``
     - 1
     - 343.308
     - 343.308
     - M4
   * - ``in_tkeep[15:0]``
     - 16
     - 343.596
     - 347.916
     - M4
   * - ``in_tdata[127:0]``
     - 128
     - 348.204
     - 384.780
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
