Release 1.3: worst paths of each level, mode and corner
=======================================================

Written by ``make worst-paths`` (``scripts/worst_paths.py``) from the sign-off
reports of run release-1.3, with ``WORST_PATHS_SIGNOFF`` set to that build's
sign-off folder, for ``GRADE=`` and ``GRADE=1250``. Times are in ns. Depth and
skew are read from each path's own detail in sign-off's report: depth counts
the cells between start and end point, and skew is the capture less the
launch clock arrival before uncertainty and reconvergence credit.

``cov_lane``
------------

::


    cov_lane, mode func, corner SS
    check  #   slack  depth     skew  group  startpoint                           endpoint
    setup  1  0.0331     21  -0.0462  clk    gen_s3[0].s3_product[34]$_DFF_P_/QN  gen_s4[0].s4_edge_d[33]$_DFF_P_/D
    setup  2  0.0332     16  -0.0524  clk    s2_edge_a[4]$_DFF_P_/QN              gen_s3[0].s3_product[6]$_DFF_P_/D
    setup  3  0.0335     21  -0.0451  clk    gen_s4[0].s4_edge_a[2]$_DFF_P_/QN    gen_s5_edge[0].gen_row[7].gen_offsets.s5_column_offset[18]$_DFF_P_/D
    setup  4  0.0349     18  -0.0546  clk    gen_s4[2].s4_edge_b[1]$_DFF_P_/QN    gen_s5_edge[2].gen_row[5].gen_offsets.s5_row_offset[18]$_DFF_P_/D
    setup  5  0.0365     13  -0.0466  clk    s2_edge_b[28]$_DFF_P_/QN             gen_s3[1].s3_product[26]$_DFF_P_/D
    hold   1  0.0326      1   0.0443  clk    s2_edge_a[26]$_DFF_P_/QN             gen_s3[1].s3_edge_a[9]$_DFF_P_/D
    hold   2  0.0335      1   0.0463  clk    s2_edge_b[26]$_DFF_P_/QN             gen_s3[1].s3_edge_b[9]$_DFF_P_/D
    hold   3  0.0340      0   0.0475  clk    gen_s3[0].s3_product[45]$_DFF_P_/QN  gen_s3[0].s3_product[10]$_DFF_P_/SI
    hold   4  0.0340      0   0.0474  clk    gen_s3[0].s3_product[9]$_DFF_P_/QN   gen_s3[0].s3_product[8]$_DFF_P_/SI
    hold   5  0.0342      1   0.0423  clk    s2_edge_b[9]$_DFF_P_/QN              gen_s3[0].s3_edge_b[9]$_DFF_P_/D

    cov_lane, mode func, corner TT
    check  #   slack  depth     skew  group  startpoint                                                          endpoint
    setup  1  0.1373      4  -0.0996  clk    rst_n                                                               u_gate_s6_out.u_icg/ENA
    setup  2  0.1412      4  -0.0966  clk    rst_n                                                               gen_covered[3].u_gate_s6_covered.u_icg/ENA
    setup  3  0.1419      4  -0.0966  clk    rst_n                                                               gen_covered[0].u_gate_s6_covered.u_icg/ENA
    setup  4  0.1420      6  -0.0338  clk    rst_n                                                               gen_covered[3].s6_covered[43]$_SDFF_PP0_/D
    setup  5  0.1420      6  -0.0338  clk    rst_n                                                               gen_covered[3].s6_covered[36]$_SDFF_PP0_/D
    hold   1  0.0214      0   0.0315  clk    gen_s3[0].s3_product[45]$_DFF_P_/QN                                 gen_s3[0].s3_product[10]$_DFF_P_/SI
    hold   2  0.0215      0   0.0314  clk    gen_s3[0].s3_product[9]$_DFF_P_/QN                                  gen_s3[0].s3_product[8]$_DFF_P_/SI
    hold   3  0.0216      0   0.0331  clk    gen_s5_edge[1].gen_row[7].s5_corner[15]$_DFF_P_/QN                  gen_s5_edge[1].gen_row[3].gen_offsets.s5_row_offset[15]$_DFF_P_/SI
    hold   4  0.0223      0   0.0314  clk    gen_s5_edge[0].gen_row[1].s5_corner[5]$_DFF_P_/QN                   gen_s5_edge[0].gen_row[1].gen_offsets.s5_row_offset[8]$_DFF_P_/SI
    hold   5  0.0229      0   0.0308  clk    gen_s5_edge[2].gen_row[1].gen_offsets.s5_row_offset[10]$_DFF_P_/QN  gen_s5_edge[2].gen_row[4].s5_corner[14]$_DFF_P_/SI

    cov_lane, mode func, corner FF
    check  #   slack  depth     skew  group  startpoint                                                          endpoint
    setup  1  0.1856      6  -0.0254  clk    rst_n                                                               gen_covered[3].s6_covered[36]$_SDFF_PP0_/D
    setup  2  0.1857      6  -0.0254  clk    rst_n                                                               gen_covered[3].s6_covered[38]$_SDFF_PP0_/D
    setup  3  0.1858      6  -0.0254  clk    rst_n                                                               gen_covered[3].s6_covered[43]$_SDFF_PP0_/D
    setup  4  0.1862      6  -0.0243  clk    rst_n                                                               gen_covered[3].s6_covered[52]$_SDFF_PP0_/D
    setup  5  0.1864      6  -0.0243  clk    rst_n                                                               gen_covered[3].s6_covered[47]$_SDFF_PP0_/D
    hold   1  0.0134      0   0.0194  clk    s3_index[11]$_DFF_P_/QN                                             s4_index[8]$_DFF_P_/SI
    hold   2  0.0137      0   0.0225  clk    gen_s5_edge[2].gen_row[1].gen_offsets.s5_row_offset[10]$_DFF_P_/QN  gen_s5_edge[2].gen_row[4].s5_corner[14]$_DFF_P_/SI
    hold   3  0.0137      0   0.0221  clk    gen_s3[0].s3_product[45]$_DFF_P_/QN                                 gen_s3[0].s3_product[10]$_DFF_P_/SI
    hold   4  0.0137      0   0.0260  clk    gen_covered[3].s6_covered[63]$_SDFF_PP0_/QN                         gen_covered[2].s6_covered[63]$_SDFF_PP0_/SI
    hold   5  0.0140      0   0.0220  clk    gen_s3[0].s3_product[9]$_DFF_P_/QN                                  gen_s3[0].s3_product[8]$_DFF_P_/SI

    cov_lane, mode shift, corner SS
    check  #   slack  depth     skew  group  startpoint                           endpoint
    setup  1  4.6480      4  -0.1433  clk    rst_n                                u_gate_s6_out.u_icg/ENA
    setup  2  4.6534      4  -0.1418  clk    rst_n                                gen_covered[3].u_gate_s6_covered.u_icg/ENA
    setup  3  4.6542      4  -0.1418  clk    rst_n                                gen_covered[0].u_gate_s6_covered.u_icg/ENA
    setup  4  4.6549      4  -0.1418  clk    rst_n                                gen_covered[1].u_gate_s6_covered.u_icg/ENA
    setup  5  4.6550      4  -0.1419  clk    rst_n                                gen_covered[7].u_gate_s6_covered.u_icg/ENA
    hold   1  0.0326      1   0.0443  clk    s2_edge_a[26]$_DFF_P_/QN             gen_s3[1].s3_edge_a[9]$_DFF_P_/D
    hold   2  0.0335      1   0.0463  clk    s2_edge_b[26]$_DFF_P_/QN             gen_s3[1].s3_edge_b[9]$_DFF_P_/D
    hold   3  0.0340      0   0.0475  clk    gen_s3[0].s3_product[45]$_DFF_P_/QN  gen_s3[0].s3_product[10]$_DFF_P_/SI
    hold   4  0.0340      0   0.0474  clk    gen_s3[0].s3_product[9]$_DFF_P_/QN   gen_s3[0].s3_product[8]$_DFF_P_/SI
    hold   5  0.0342      1   0.0423  clk    s2_edge_b[9]$_DFF_P_/QN              gen_s3[0].s3_edge_b[9]$_DFF_P_/D

    cov_lane, mode shift, corner TT
    check  #   slack  depth     skew  group  startpoint                                                          endpoint
    setup  1  4.7483      4  -0.0996  clk    rst_n                                                               u_gate_s6_out.u_icg/ENA
    setup  2  4.7522      4  -0.0966  clk    rst_n                                                               gen_covered[3].u_gate_s6_covered.u_icg/ENA
    setup  3  4.7529      4  -0.0966  clk    rst_n                                                               gen_covered[0].u_gate_s6_covered.u_icg/ENA
    setup  4  4.7530      6  -0.0338  clk    rst_n                                                               gen_covered[3].s6_covered[43]$_SDFF_PP0_/D
    setup  5  4.7530      6  -0.0338  clk    rst_n                                                               gen_covered[3].s6_covered[36]$_SDFF_PP0_/D
    hold   1  0.0214      0   0.0315  clk    gen_s3[0].s3_product[45]$_DFF_P_/QN                                 gen_s3[0].s3_product[10]$_DFF_P_/SI
    hold   2  0.0215      0   0.0314  clk    gen_s3[0].s3_product[9]$_DFF_P_/QN                                  gen_s3[0].s3_product[8]$_DFF_P_/SI
    hold   3  0.0216      0   0.0331  clk    gen_s5_edge[1].gen_row[7].s5_corner[15]$_DFF_P_/QN                  gen_s5_edge[1].gen_row[3].gen_offsets.s5_row_offset[15]$_DFF_P_/SI
    hold   4  0.0223      0   0.0314  clk    gen_s5_edge[0].gen_row[1].s5_corner[5]$_DFF_P_/QN                   gen_s5_edge[0].gen_row[1].gen_offsets.s5_row_offset[8]$_DFF_P_/SI
    hold   5  0.0229      0   0.0308  clk    gen_s5_edge[2].gen_row[1].gen_offsets.s5_row_offset[10]$_DFF_P_/QN  gen_s5_edge[2].gen_row[4].s5_corner[14]$_DFF_P_/SI

    cov_lane, mode shift, corner FF
    check  #   slack  depth     skew  group  startpoint                                                          endpoint
    setup  1  4.7966      6  -0.0254  clk    rst_n                                                               gen_covered[3].s6_covered[36]$_SDFF_PP0_/D
    setup  2  4.7967      6  -0.0254  clk    rst_n                                                               gen_covered[3].s6_covered[38]$_SDFF_PP0_/D
    setup  3  4.7968      6  -0.0254  clk    rst_n                                                               gen_covered[3].s6_covered[43]$_SDFF_PP0_/D
    setup  4  4.7972      6  -0.0243  clk    rst_n                                                               gen_covered[3].s6_covered[52]$_SDFF_PP0_/D
    setup  5  4.7974      6  -0.0243  clk    rst_n                                                               gen_covered[3].s6_covered[47]$_SDFF_PP0_/D
    hold   1  0.0134      0   0.0194  clk    s3_index[11]$_DFF_P_/QN                                             s4_index[8]$_DFF_P_/SI
    hold   2  0.0137      0   0.0225  clk    gen_s5_edge[2].gen_row[1].gen_offsets.s5_row_offset[10]$_DFF_P_/QN  gen_s5_edge[2].gen_row[4].s5_corner[14]$_DFF_P_/SI
    hold   3  0.0137      0   0.0221  clk    gen_s3[0].s3_product[45]$_DFF_P_/QN                                 gen_s3[0].s3_product[10]$_DFF_P_/SI
    hold   4  0.0137      0   0.0260  clk    gen_covered[3].s6_covered[63]$_SDFF_PP0_/QN                         gen_covered[2].s6_covered[63]$_SDFF_PP0_/SI
    hold   5  0.0140      0   0.0220  clk    gen_s3[0].s3_product[9]$_DFF_P_/QN                                  gen_s3[0].s3_product[8]$_DFF_P_/SI

``cov_engine``
--------------

::


    cov_engine, mode func, corner SS
    check  #   slack  depth     skew  group  startpoint                                                                         endpoint
    setup  1  0.0636     19  -0.0681  clk    u_frontend.u_input.read_select$_SDFFE_PP0P_/QN                                     u_frontend.u_input.u_box.g_group[0].bits[91]$_DFF_P_/D
    setup  2  0.0656     20  -0.0633  clk    u_frontend.u_input.read_select$_SDFFE_PP0P_/QN                                     u_frontend.u_input.u_box.g_group[1].bits[76]$_DFF_P_/D
    setup  3  0.0672     18  -0.0668  clk    u_frontend.u_binner.ev_dropped[0]$_SDFF_PP0_/QN                                    u_apb.u_core.dropped[31]$_SDFF_PP0_/D
    setup  4  0.0687     20  -0.0633  clk    u_frontend.u_input.read_select$_SDFFE_PP0P_/QN                                     u_frontend.u_input.u_box.g_group[1].bits[74]$_DFF_P_/D
    setup  5  0.0711     19  -0.0630  clk    u_frontend.u_input.read_select$_SDFFE_PP0P_/QN                                     u_frontend.u_input.u_box.g_group[1].bits[83]$_DFF_P_/D
    hold   1  0.0123      0   0.0716  clk    u_frontend.u_input.g_entry[0].u_entry.g_group[1].bits[120]$_DFF_P_/QN              u_frontend.u_input.g_entry[0].u_entry.g_group[2].bits[28]$_DFF_P_/SI
    hold   2  0.0225      0   0.0592  clk    u_frontend.u_bin_manager.g_request_data[2].u_data.g_group[0].bits[104]$_DFF_P_/QN  u_frontend.u_bin_manager.fill_used$_SDFF_PP0_/SI
    hold   3  0.0240      0   0.0585  clk    u_frontend.u_bin_manager.g_request_data[2].u_data.g_group[0].bits[100]$_DFF_P_/QN  u_frontend.u_bin_manager.sram_address[41]$_DFF_P_/SI
    hold   4  0.0245      0   0.0583  clk    u_frontend.u_bin_manager.g_request_data[3].u_data.g_group[0].bits[84]$_DFF_P_/QN   u_frontend.u_bin_manager.sram_address[47]$_DFF_P_/SI
    hold   5  0.0257      0   0.0590  clk    u_frontend.u_bin_manager.g_request_data[3].u_data.g_group[0].bits[111]$_DFF_P_/QN  u_frontend.u_bin_manager.sram_address[44]$_DFF_P_/SI

    cov_engine, mode func, corner TT
    check  #   slack  depth     skew  group  startpoint                                                                         endpoint
    setup  1  0.1779      2  -0.2073  clk    scan_in[10]                                                                        g_slice[5].u_lane/scan_in[0]
    setup  2  0.1783      2  -0.2053  clk    scan_in[4]                                                                         g_slice[2].u_lane/scan_in[0]
    setup  3  0.1799      2  -0.2075  clk    scan_in[8]                                                                         g_slice[4].u_lane/scan_in[0]
    setup  4  0.1816      2  -0.2079  clk    scan_in[12]                                                                        g_slice[6].u_lane/scan_in[0]
    setup  5  0.1816      2  -0.2050  clk    scan_in[6]                                                                         g_slice[3].u_lane/scan_in[0]
    hold   1  0.0124      0   0.0439  clk    u_frontend.u_input.g_entry[0].u_entry.g_group[1].bits[120]$_DFF_P_/QN              u_frontend.u_input.g_entry[0].u_entry.g_group[2].bits[28]$_DFF_P_/SI
    hold   2  0.0165      0   0.0354  clk    u_frontend.u_bin_manager.g_request_data[2].u_data.g_group[0].bits[104]$_DFF_P_/QN  u_frontend.u_bin_manager.fill_used$_SDFF_PP0_/SI
    hold   3  0.0168      0   0.0456  clk    u_frontend.u_input.pass_region[5]$_DFFE_PP_/QN                                     u_frontend.u_input.pass_region[2]$_DFFE_PP_/SI
    hold   4  0.0170      0   0.0355  clk    u_frontend.u_bin_manager.g_request_data[3].u_data.g_group[0].bits[84]$_DFF_P_/QN   u_frontend.u_bin_manager.sram_address[47]$_DFF_P_/SI
    hold   5  0.0172      0   0.0362  clk    u_frontend.u_bin_manager.g_request_data[3].u_data.g_group[0].bits[111]$_DFF_P_/QN  u_frontend.u_bin_manager.sram_address[44]$_DFF_P_/SI

    cov_engine, mode func, corner FF
    check  #   slack  depth     skew  group  startpoint                                                                         endpoint
    setup  1  0.2331      2  -0.1648  clk    scan_in[10]                                                                        g_slice[5].u_lane/scan_in[0]
    setup  2  0.2336      2  -0.1629  clk    scan_in[4]                                                                         g_slice[2].u_lane/scan_in[0]
    setup  3  0.2345      2  -0.1649  clk    scan_in[8]                                                                         g_slice[4].u_lane/scan_in[0]
    setup  4  0.2363      2  -0.1626  clk    scan_in[6]                                                                         g_slice[3].u_lane/scan_in[0]
    setup  5  0.2373      2  -0.1634  clk    scan_in[12]                                                                        g_slice[6].u_lane/scan_in[0]
    hold   1  0.0101      0   0.0283  clk    u_frontend.u_input.g_entry[0].u_entry.g_group[1].bits[120]$_DFF_P_/QN              u_frontend.u_input.g_entry[0].u_entry.g_group[2].bits[28]$_DFF_P_/SI
    hold   2  0.0108      0   0.0315  clk    u_frontend.u_input.batch_region[6]$_DFFE_PP_/QN                                    u_frontend.u_input.batch_region[11]$_DFFE_PP_/SI
    hold   3  0.0114      1   0.0351  clk    u_frontend.u_binner.out_tile_lo[3]$_DFFE_PP_/QN                                    u_frontend.u_input.u_vertices.g_group[2].bits[9]$_DFF_P_/SI
    hold   4  0.0117      0   0.0382  clk    g_slice[6].u_merge.g_entry[0].stored[77]$_DFF_P_/QN                                g_slice[6].u_merge.g_entry[6].stored[77]$_DFF_P_/SI
    hold   5  0.0117      0   0.0226  clk    u_frontend.u_bin_manager.g_request_data[3].u_data.g_group[0].bits[111]$_DFF_P_/QN  u_frontend.u_bin_manager.sram_address[44]$_DFF_P_/SI

    cov_engine, mode shift, corner SS
    check  #   slack  depth    skew  group       startpoint                                                                         endpoint
    setup  1  0.5856      5       -  path delay  u_apb.u_core.snapshot_counters[32]$_DFF_P_/QN                                      u_apb.u_regs.prdata[0]$_DFF_P_/D
    setup  2  0.6019      4       -  path delay  u_apb.u_core.snapshot_counters[130]$_DFF_P_/QN                                     u_apb.u_regs.prdata[2]$_DFF_P_/D
    setup  3  0.6041      4       -  path delay  u_apb.u_core.snapshot_counters[129]$_DFF_P_/QN                                     u_apb.u_regs.prdata[1]$_DFF_P_/D
    setup  4  0.6119      4       -  path delay  u_apb.u_core.snapshot_counters[164]$_DFF_P_/QN                                     u_apb.u_regs.prdata[4]$_DFF_P_/D
    setup  5  0.6209      4       -  path delay  u_apb.u_core.snapshot_counters[131]$_DFF_P_/QN                                     u_apb.u_regs.prdata[3]$_DFF_P_/D
    hold   1  0.0123      0  0.0716  clk         u_frontend.u_input.g_entry[0].u_entry.g_group[1].bits[120]$_DFF_P_/QN              u_frontend.u_input.g_entry[0].u_entry.g_group[2].bits[28]$_DFF_P_/SI
    hold   2  0.0225      0  0.0592  clk         u_frontend.u_bin_manager.g_request_data[2].u_data.g_group[0].bits[104]$_DFF_P_/QN  u_frontend.u_bin_manager.fill_used$_SDFF_PP0_/SI
    hold   3  0.0240      0  0.0585  clk         u_frontend.u_bin_manager.g_request_data[2].u_data.g_group[0].bits[100]$_DFF_P_/QN  u_frontend.u_bin_manager.sram_address[41]$_DFF_P_/SI
    hold   4  0.0245      0  0.0583  clk         u_frontend.u_bin_manager.g_request_data[3].u_data.g_group[0].bits[84]$_DFF_P_/QN   u_frontend.u_bin_manager.sram_address[47]$_DFF_P_/SI
    hold   5  0.0257      0  0.0590  clk         u_frontend.u_bin_manager.g_request_data[3].u_data.g_group[0].bits[111]$_DFF_P_/QN  u_frontend.u_bin_manager.sram_address[44]$_DFF_P_/SI

    cov_engine, mode shift, corner TT
    check  #   slack  depth    skew  group       startpoint                                                                         endpoint
    setup  1  0.6854      5       -  path delay  u_apb.u_core.snapshot_counters[32]$_DFF_P_/QN                                      u_apb.u_regs.prdata[0]$_DFF_P_/D
    setup  2  0.6954      4       -  path delay  u_apb.u_core.snapshot_counters[130]$_DFF_P_/QN                                     u_apb.u_regs.prdata[2]$_DFF_P_/D
    setup  3  0.6969      4       -  path delay  u_apb.u_core.snapshot_counters[129]$_DFF_P_/QN                                     u_apb.u_regs.prdata[1]$_DFF_P_/D
    setup  4  0.7028      4       -  path delay  u_apb.u_core.snapshot_counters[164]$_DFF_P_/QN                                     u_apb.u_regs.prdata[4]$_DFF_P_/D
    setup  5  0.7098      4       -  path delay  u_apb.u_core.snapshot_counters[131]$_DFF_P_/QN                                     u_apb.u_regs.prdata[3]$_DFF_P_/D
    hold   1  0.0124      0  0.0439  clk         u_frontend.u_input.g_entry[0].u_entry.g_group[1].bits[120]$_DFF_P_/QN              u_frontend.u_input.g_entry[0].u_entry.g_group[2].bits[28]$_DFF_P_/SI
    hold   2  0.0165      0  0.0354  clk         u_frontend.u_bin_manager.g_request_data[2].u_data.g_group[0].bits[104]$_DFF_P_/QN  u_frontend.u_bin_manager.fill_used$_SDFF_PP0_/SI
    hold   3  0.0168      0  0.0456  clk         u_frontend.u_input.pass_region[5]$_DFFE_PP_/QN                                     u_frontend.u_input.pass_region[2]$_DFFE_PP_/SI
    hold   4  0.0170      0  0.0355  clk         u_frontend.u_bin_manager.g_request_data[3].u_data.g_group[0].bits[84]$_DFF_P_/QN   u_frontend.u_bin_manager.sram_address[47]$_DFF_P_/SI
    hold   5  0.0172      0  0.0362  clk         u_frontend.u_bin_manager.g_request_data[3].u_data.g_group[0].bits[111]$_DFF_P_/QN  u_frontend.u_bin_manager.sram_address[44]$_DFF_P_/SI

    cov_engine, mode shift, corner FF
    check  #   slack  depth    skew  group       startpoint                                                                         endpoint
    setup  1  0.7382      5       -  path delay  u_apb.u_core.snapshot_counters[32]$_DFF_P_/QN                                      u_apb.u_regs.prdata[0]$_DFF_P_/D
    setup  2  0.7460      4       -  path delay  u_apb.u_core.snapshot_counters[130]$_DFF_P_/QN                                     u_apb.u_regs.prdata[2]$_DFF_P_/D
    setup  3  0.7472      4       -  path delay  u_apb.u_core.snapshot_counters[129]$_DFF_P_/QN                                     u_apb.u_regs.prdata[1]$_DFF_P_/D
    setup  4  0.7518      4       -  path delay  u_apb.u_core.snapshot_counters[164]$_DFF_P_/QN                                     u_apb.u_regs.prdata[4]$_DFF_P_/D
    setup  5  0.7569      4       -  path delay  u_apb.u_core.snapshot_counters[134]$_DFF_P_/QN                                     u_apb.u_regs.prdata[6]$_DFF_P_/D
    hold   1  0.0101      0  0.0283  clk         u_frontend.u_input.g_entry[0].u_entry.g_group[1].bits[120]$_DFF_P_/QN              u_frontend.u_input.g_entry[0].u_entry.g_group[2].bits[28]$_DFF_P_/SI
    hold   2  0.0108      0  0.0315  clk         u_frontend.u_input.batch_region[6]$_DFFE_PP_/QN                                    u_frontend.u_input.batch_region[11]$_DFFE_PP_/SI
    hold   3  0.0114      1  0.0351  clk         u_frontend.u_binner.out_tile_lo[3]$_DFFE_PP_/QN                                    u_frontend.u_input.u_vertices.g_group[2].bits[9]$_DFF_P_/SI
    hold   4  0.0117      0  0.0382  clk         g_slice[6].u_merge.g_entry[0].stored[77]$_DFF_P_/QN                                g_slice[6].u_merge.g_entry[6].stored[77]$_DFF_P_/SI
    hold   5  0.0117      0  0.0226  clk         u_frontend.u_bin_manager.g_request_data[3].u_data.g_group[0].bits[111]$_DFF_P_/QN  u_frontend.u_bin_manager.sram_address[44]$_DFF_P_/SI

``cov_lane_1250``
-----------------

::


    cov_lane_1250, mode func, corner SS
    check  #   slack  depth     skew  group  startpoint                                           endpoint
    setup  1  0.0248     15  -0.0424  clk    gen_s3[0].s3_product_0[18]$_DFF_P_/QN                gen_s4[0].s4_edge_d[33]$_DFF_P_/D
    setup  2  0.0251     10  -0.0358  clk    s2_vertex_x[24]$_DFF_P_/QN                           gen_s3[1].s3_product_0[8]$_DFF_P_/D
    setup  3  0.0251     10  -0.0372  clk    s2_edge_b[45]$_DFF_P_/QN                             gen_s3[2].s3_product_0[25]$_DFF_P_/D
    setup  4  0.0252     16  -0.0270  clk    gen_s4[2].s4_edge_d[5]$_DFF_P_/QN                    gen_s5[1].s5_increment[3]$_DFF_P_/D
    setup  5  0.0259     16  -0.0270  clk    gen_s4[2].s4_edge_d[5]$_DFF_P_/QN                    gen_s5[1].s5_increment[0]$_DFF_P_/D
    hold   1  0.0320      0   0.0196  clk    gen_s6_edge[2].gen_row[0].s6_row_base[3]$_DFF_P_/QN  gen_s6_edge[2].gen_row[3].s6_row_base[2]$_DFF_P_/SI
    hold   2  0.0377      0   0.0344  clk    gen_s5[2].s5_increment[3]$_DFF_P_/QN                 gen_s5[2].s5_negate[1]$_DFF_P_/SI
    hold   3  0.0387      0   0.0268  clk    s2_edge_b[31]$_DFF_P_/QN                             s2_vertex_x[27]$_DFF_P_/SI
    hold   4  0.0402      0   0.0214  clk    gen_s6_edge[1].gen_row[4].s6_row_base[2]$_DFF_P_/QN  gen_s6_edge[1].gen_row[3].s6_row_base[1]$_DFF_P_/SI
    hold   5  0.0411      0   0.0304  clk    s7_mask[39]$_DFF_P_/QN                               s7_mask[40]$_DFF_P_/SI

    cov_lane_1250, mode func, corner TT
    check  #   slack  depth     skew  group  startpoint                                                            endpoint
    setup  1  0.1386      2  -0.1027  clk    rst_n                                                                 u_gate_s7_out.u_icg/ENA
    setup  2  0.1685      5  -0.0173  clk    in_tile_x[4]                                                          s1_tile_x[4]$_DFF_P_/D
    setup  3  0.1747      4  -0.0339  clk    rst_n                                                                 s2_batch_end$_SDFF_PP0_/D
    setup  4  0.1754      4  -0.0338  clk    rst_n                                                                 s1_batch_end$_SDFF_PP0_/D
    setup  5  0.1755      4  -0.0337  clk    rst_n                                                                 s7_batch_end$_SDFF_PP0_/D
    hold   1  0.0236      0   0.0108  clk    gen_s6_edge[2].gen_row[0].s6_row_base[3]$_DFF_P_/QN                   gen_s6_edge[2].gen_row[3].s6_row_base[2]$_DFF_P_/SI
    hold   2  0.0236      0   0.0189  clk    s2_edge_b[31]$_DFF_P_/QN                                              s2_vertex_x[27]$_DFF_P_/SI
    hold   3  0.0240      0   0.0223  clk    s7_mask[45]$_DFF_P_/QN                                                s7_mask[41]$_DFF_P_/SI
    hold   4  0.0241      0   0.0270  clk    gen_s6_edge[0].gen_row[6].gen_offsets.s6_column_offset[8]$_DFF_P_/QN  gen_s6_edge[0].gen_row[3].gen_offsets.s6_column_offset[8]$_DFF_P_/SI
    hold   5  0.0249      0   0.0198  clk    s2_edge_a[24]$_DFF_P_/QN                                              s2_vertex_x[31]$_DFF_P_/SI

    cov_lane_1250, mode func, corner FF
    check  #   slack  depth     skew  group  startpoint                                                            endpoint
    setup  1  0.1767      2  -0.0828  clk    rst_n                                                                 u_gate_s7_out.u_icg/ENA
    setup  2  0.2082      4  -0.0270  clk    rst_n                                                                 s2_batch_end$_SDFF_PP0_/D
    setup  3  0.2090      4  -0.0268  clk    rst_n                                                                 s7_batch_end$_SDFF_PP0_/D
    setup  4  0.2091      4  -0.0270  clk    rst_n                                                                 s6_batch_end$_SDFF_PP0_/D
    setup  5  0.2092      4  -0.0267  clk    rst_n                                                                 s4_batch_end$_SDFF_PP0_/D
    hold   1  0.0105      0   0.0218  clk    gen_s6_edge[0].gen_row[6].gen_offsets.s6_column_offset[8]$_DFF_P_/QN  gen_s6_edge[0].gen_row[3].gen_offsets.s6_column_offset[8]$_DFF_P_/SI
    hold   2  0.0127      0   0.0287  clk    gen_s4[2].s4_edge_b[15]$_DFF_P_/QN                                    gen_s3[2].s3_edge_a[7]$_DFF_P_/SI
    hold   3  0.0134      0   0.0153  clk    gen_s6_edge[2].gen_row[0].s6_row_base[12]$_DFF_P_/QN                  gen_s6_edge[2].gen_row[2].s6_row_base[11]$_DFF_P_/SI
    hold   4  0.0136      1   0.0330  clk    gen_s6_edge[1].gen_row[1].gen_offsets.s6_column_copy[7]$_DFF_P_/QN    gen_s6_edge[1].gen_row[4].gen_offsets.s6_column_copy[8]$_DFF_P_/SI
    hold   5  0.0137      0   0.0188  clk    s4_index[15]$_DFF_P_/QN                                               gen_s3[2].s3_product_3[31]$_DFF_P_/SI

    cov_lane_1250, mode shift, corner SS
    check  #   slack  depth     skew  group  startpoint                                           endpoint
    setup  1  4.7147      2  -0.1366  clk    rst_n                                                u_gate_s7_out.u_icg/ENA
    setup  2  4.7349      5  -0.0230  clk    in_tile_x[4]                                         s1_tile_x[4]$_DFF_P_/D
    setup  3  4.7518      2   0.0030  clk    s7_mask[12]$_DFF_P_/QN                               out_mask[12]
    setup  4  4.7563      5  -0.0233  clk    in_index[0]                                          s1_index[0]$_DFF_P_/D
    setup  5  4.7564      5  -0.0232  clk    in_tile_y[4]                                         s1_tile_y[4]$_DFF_P_/D
    hold   1  0.0320      0   0.0196  clk    gen_s6_edge[2].gen_row[0].s6_row_base[3]$_DFF_P_/QN  gen_s6_edge[2].gen_row[3].s6_row_base[2]$_DFF_P_/SI
    hold   2  0.0377      0   0.0344  clk    gen_s5[2].s5_increment[3]$_DFF_P_/QN                 gen_s5[2].s5_negate[1]$_DFF_P_/SI
    hold   3  0.0387      0   0.0268  clk    s2_edge_b[31]$_DFF_P_/QN                             s2_vertex_x[27]$_DFF_P_/SI
    hold   4  0.0402      0   0.0214  clk    gen_s6_edge[1].gen_row[4].s6_row_base[2]$_DFF_P_/QN  gen_s6_edge[1].gen_row[3].s6_row_base[1]$_DFF_P_/SI
    hold   5  0.0411      0   0.0304  clk    s7_mask[39]$_DFF_P_/QN                               s7_mask[40]$_DFF_P_/SI

    cov_lane_1250, mode shift, corner TT
    check  #   slack  depth     skew  group  startpoint                                                            endpoint
    setup  1  4.7886      2  -0.1027  clk    rst_n                                                                 u_gate_s7_out.u_icg/ENA
    setup  2  4.8185      5  -0.0173  clk    in_tile_x[4]                                                          s1_tile_x[4]$_DFF_P_/D
    setup  3  4.8247      4  -0.0339  clk    rst_n                                                                 s2_batch_end$_SDFF_PP0_/D
    setup  4  4.8254      4  -0.0338  clk    rst_n                                                                 s1_batch_end$_SDFF_PP0_/D
    setup  5  4.8255      4  -0.0337  clk    rst_n                                                                 s7_batch_end$_SDFF_PP0_/D
    hold   1  0.0236      0   0.0108  clk    gen_s6_edge[2].gen_row[0].s6_row_base[3]$_DFF_P_/QN                   gen_s6_edge[2].gen_row[3].s6_row_base[2]$_DFF_P_/SI
    hold   2  0.0236      0   0.0189  clk    s2_edge_b[31]$_DFF_P_/QN                                              s2_vertex_x[27]$_DFF_P_/SI
    hold   3  0.0240      0   0.0223  clk    s7_mask[45]$_DFF_P_/QN                                                s7_mask[41]$_DFF_P_/SI
    hold   4  0.0241      0   0.0270  clk    gen_s6_edge[0].gen_row[6].gen_offsets.s6_column_offset[8]$_DFF_P_/QN  gen_s6_edge[0].gen_row[3].gen_offsets.s6_column_offset[8]$_DFF_P_/SI
    hold   5  0.0249      0   0.0198  clk    s2_edge_a[24]$_DFF_P_/QN                                              s2_vertex_x[31]$_DFF_P_/SI

    cov_lane_1250, mode shift, corner FF
    check  #   slack  depth     skew  group  startpoint                                                            endpoint
    setup  1  4.8267      2  -0.0828  clk    rst_n                                                                 u_gate_s7_out.u_icg/ENA
    setup  2  4.8582      4  -0.0270  clk    rst_n                                                                 s2_batch_end$_SDFF_PP0_/D
    setup  3  4.8590      4  -0.0268  clk    rst_n                                                                 s7_batch_end$_SDFF_PP0_/D
    setup  4  4.8591      4  -0.0270  clk    rst_n                                                                 s6_batch_end$_SDFF_PP0_/D
    setup  5  4.8592      4  -0.0267  clk    rst_n                                                                 s4_batch_end$_SDFF_PP0_/D
    hold   1  0.0105      0   0.0218  clk    gen_s6_edge[0].gen_row[6].gen_offsets.s6_column_offset[8]$_DFF_P_/QN  gen_s6_edge[0].gen_row[3].gen_offsets.s6_column_offset[8]$_DFF_P_/SI
    hold   2  0.0127      0   0.0287  clk    gen_s4[2].s4_edge_b[15]$_DFF_P_/QN                                    gen_s3[2].s3_edge_a[7]$_DFF_P_/SI
    hold   3  0.0134      0   0.0153  clk    gen_s6_edge[2].gen_row[0].s6_row_base[12]$_DFF_P_/QN                  gen_s6_edge[2].gen_row[2].s6_row_base[11]$_DFF_P_/SI
    hold   4  0.0136      1   0.0330  clk    gen_s6_edge[1].gen_row[1].gen_offsets.s6_column_copy[7]$_DFF_P_/QN    gen_s6_edge[1].gen_row[4].gen_offsets.s6_column_copy[8]$_DFF_P_/SI
    hold   5  0.0137      0   0.0188  clk    s4_index[15]$_DFF_P_/QN                                               gen_s3[2].s3_product_3[31]$_DFF_P_/SI

``cov_engine_1250``
-------------------

::


    cov_engine_1250, mode func, corner SS
    check  #   slack  depth     skew  group  startpoint                                                            endpoint
    setup  1  0.0281      1  -0.2520  clk    scan_in[3]                                                            g_slice[1].u_lane/scan_in[1]
    setup  2  0.0283      1  -0.2513  clk    scan_in[1]                                                            g_slice[0].u_lane/scan_in[1]
    setup  3  0.0297      1  -0.2480  clk    scan_in[9]                                                            g_slice[4].u_lane/scan_in[1]
    setup  4  0.0306      1  -0.2454  clk    scan_in[5]                                                            g_slice[2].u_lane/scan_in[1]
    setup  5  0.0319      1  -0.2473  clk    scan_in[11]                                                           g_slice[5].u_lane/scan_in[1]
    hold   1  0.0373      0   0.0608  clk    u_frontend.u_input.g_entry[0].u_entry.g_group[1].bits[27]$_DFF_P_/QN  u_frontend.u_input.g_entry[0].u_entry.g_group[1].bits[9]$_DFF_P_/SI
    hold   2  0.0378      0   0.0672  clk    u_frontend.u_dispatch.read_pointer[0]$_SDFF_PP0_/QN                   u_frontend.u_bin_manager.sram_read[0]$_SDFF_PP0_/SI
    hold   3  0.0390      0   0.0596  clk    u_reset.core_delay$_DFF_P_/QN                                         u_frontend.u_dispatch.slots[4]$_SDFF_PP0_/SI
    hold   4  0.0396      0   0.0640  clk    u_apb.u_core.snapshot_counters[31]$_DFF_P_/QN                         u_apb.u_core.snapshot_counters[95]$_DFF_P_/SI
    hold   5  0.0400      0   0.0591  clk    u_frontend.u_dispatch.read_pointer[5]$_SDFF_PP0_/QN                   u_frontend.u_dispatch.write_pointer[4]$_SDFF_PP0_/SI

    cov_engine_1250, mode func, corner TT
    check  #   slack  depth     skew  group  startpoint                                                                     endpoint
    setup  1  0.1346      1  -0.1913  clk    scan_in[3]                                                                     g_slice[1].u_lane/scan_in[1]
    setup  2  0.1350      1  -0.1906  clk    scan_in[1]                                                                     g_slice[0].u_lane/scan_in[1]
    setup  3  0.1357      1  -0.1889  clk    scan_in[9]                                                                     g_slice[4].u_lane/scan_in[1]
    setup  4  0.1369      1  -0.1865  clk    scan_in[5]                                                                     g_slice[2].u_lane/scan_in[1]
    setup  5  0.1375      1  -0.1883  clk    scan_in[11]                                                                    g_slice[5].u_lane/scan_in[1]
    hold   1  0.0230      0   0.0487  clk    u_apb.u_core.snapshot_counters[31]$_DFF_P_/QN                                  u_apb.u_core.snapshot_counters[95]$_DFF_P_/SI
    hold   2  0.0231      0   0.0472  clk    u_frontend.u_bin_manager.g_sram_data[3].u_data.g_group[0].bits[31]$_DFF_P_/QN  u_frontend.u_bin_manager.g_sram_data[3].u_data.g_group[0].bits[86]$_DFF_P_/SI
    hold   3  0.0235      0   0.0471  clk    u_apb.u_core.snapshot_counters[0]$_DFF_P_/QN                                   u_apb.u_core.snapshot_counters[35]$_DFF_P_/SI
    hold   4  0.0237      0   0.0455  clk    u_frontend.u_bin_manager.pair_done[9]$_SDFFE_PP0P_/QN                          u_frontend.u_bin_manager.pair_done[6]$_SDFFE_PP0P_/SI
    hold   5  0.0238      0   0.0452  clk    u_frontend.u_input.g_entry[1].u_entry.g_group[1].bits[16]$_DFF_P_/QN           u_frontend.u_input.g_entry[1].u_entry.g_group[1].bits[0]$_DFF_P_/SI

    cov_engine_1250, mode func, corner FF
    check  #   slack  depth     skew  group  startpoint                                                                     endpoint
    setup  1  0.1908      1  -0.1582  clk    scan_in[3]                                                                     g_slice[1].u_lane/scan_in[1]
    setup  2  0.1913      1  -0.1576  clk    scan_in[1]                                                                     g_slice[0].u_lane/scan_in[1]
    setup  3  0.1917      1  -0.1567  clk    scan_in[9]                                                                     g_slice[4].u_lane/scan_in[1]
    setup  4  0.1931      1  -0.1545  clk    scan_in[5]                                                                     g_slice[2].u_lane/scan_in[1]
    setup  5  0.1933      1  -0.1561  clk    scan_in[11]                                                                    g_slice[5].u_lane/scan_in[1]
    hold   1  0.0120      0   0.0390  clk    u_frontend.u_bin_manager.g_sram_data[3].u_data.g_group[0].bits[33]$_DFF_P_/QN  u_frontend.u_bin_manager.g_sram_data[2].u_data.g_group[0].bits[22]$_DFF_P_/SI
    hold   2  0.0126      1   0.0082  clk    g_slice[0].u_merge.bank_write_data[16]$_DFF_P_/QN                              g_slice[0].u_bank.u_macro/wdata_in[16]
    hold   3  0.0127      1   0.0409  clk    g_slice[7].u_merge.read_data[8]$_DFF_P_/QN                                     g_slice[6].u_merge.bank_write_mask[43]$_DFF_P_/SI
    hold   4  0.0131      1   0.0080  clk    g_slice[0].u_merge.bank_write_data[26]$_DFF_P_/QN                              g_slice[0].u_bank.u_macro/wdata_in[26]
    hold   5  0.0133      0   0.0375  clk    u_frontend.u_input.g_entry[0].u_entry.g_group[1].bits[120]$_DFF_P_/QN          u_frontend.u_input.g_entry[1].u_entry.g_group[1].bits[102]$_DFF_P_/SI

    cov_engine_1250, mode shift, corner SS
    check  #   slack  depth    skew  group       startpoint                                                            endpoint
    setup  1  0.5266      5       -  path delay  u_apb.u_core.snapshot_counters[0]$_DFF_P_/QN                          u_apb.u_regs.prdata[0]$_DFF_P_/D
    setup  2  0.5370      4       -  path delay  u_apb.u_core.snapshot_counters[170]$_DFF_P_/QN                        u_apb.u_regs.prdata[10]$_DFF_P_/D
    setup  3  0.5463      4       -  path delay  u_apb.u_core.snapshot_counters[103]$_DFF_P_/QN                        u_apb.u_regs.prdata[7]$_DFF_P_/D
    setup  4  0.5654      4       -  path delay  u_apb.u_core.snapshot_counters[15]$_DFF_P_/QN                         u_apb.u_regs.prdata[15]$_DFF_P_/D
    setup  5  0.5675      4       -  path delay  u_apb.u_core.snapshot_counters[11]$_DFF_P_/QN                         u_apb.u_regs.prdata[11]$_DFF_P_/D
    hold   1  0.0373      0  0.0608  clk         u_frontend.u_input.g_entry[0].u_entry.g_group[1].bits[27]$_DFF_P_/QN  u_frontend.u_input.g_entry[0].u_entry.g_group[1].bits[9]$_DFF_P_/SI
    hold   2  0.0378      0  0.0672  clk         u_frontend.u_dispatch.read_pointer[0]$_SDFF_PP0_/QN                   u_frontend.u_bin_manager.sram_read[0]$_SDFF_PP0_/SI
    hold   3  0.0390      0  0.0596  clk         u_reset.core_delay$_DFF_P_/QN                                         u_frontend.u_dispatch.slots[4]$_SDFF_PP0_/SI
    hold   4  0.0396      0  0.0640  clk         u_apb.u_core.snapshot_counters[31]$_DFF_P_/QN                         u_apb.u_core.snapshot_counters[95]$_DFF_P_/SI
    hold   5  0.0400      0  0.0591  clk         u_frontend.u_dispatch.read_pointer[5]$_SDFF_PP0_/QN                   u_frontend.u_dispatch.write_pointer[4]$_SDFF_PP0_/SI

    cov_engine_1250, mode shift, corner TT
    check  #   slack  depth    skew  group       startpoint                                                                     endpoint
    setup  1  0.6116      5       -  path delay  u_apb.u_core.snapshot_counters[0]$_DFF_P_/QN                                   u_apb.u_regs.prdata[0]$_DFF_P_/D
    setup  2  0.6255      4       -  path delay  u_apb.u_core.snapshot_counters[170]$_DFF_P_/QN                                 u_apb.u_regs.prdata[10]$_DFF_P_/D
    setup  3  0.6263      4       -  path delay  u_apb.u_core.snapshot_counters[103]$_DFF_P_/QN                                 u_apb.u_regs.prdata[7]$_DFF_P_/D
    setup  4  0.6387      4       -  path delay  u_apb.u_core.snapshot_counters[15]$_DFF_P_/QN                                  u_apb.u_regs.prdata[15]$_DFF_P_/D
    setup  5  0.6404      4       -  path delay  u_apb.u_core.snapshot_counters[11]$_DFF_P_/QN                                  u_apb.u_regs.prdata[11]$_DFF_P_/D
    hold   1  0.0230      0  0.0487  clk         u_apb.u_core.snapshot_counters[31]$_DFF_P_/QN                                  u_apb.u_core.snapshot_counters[95]$_DFF_P_/SI
    hold   2  0.0231      0  0.0472  clk         u_frontend.u_bin_manager.g_sram_data[3].u_data.g_group[0].bits[31]$_DFF_P_/QN  u_frontend.u_bin_manager.g_sram_data[3].u_data.g_group[0].bits[86]$_DFF_P_/SI
    hold   3  0.0235      0  0.0471  clk         u_apb.u_core.snapshot_counters[0]$_DFF_P_/QN                                   u_apb.u_core.snapshot_counters[35]$_DFF_P_/SI
    hold   4  0.0237      0  0.0455  clk         u_frontend.u_bin_manager.pair_done[9]$_SDFFE_PP0P_/QN                          u_frontend.u_bin_manager.pair_done[6]$_SDFFE_PP0P_/SI
    hold   5  0.0238      0  0.0452  clk         u_frontend.u_input.g_entry[1].u_entry.g_group[1].bits[16]$_DFF_P_/QN           u_frontend.u_input.g_entry[1].u_entry.g_group[1].bits[0]$_DFF_P_/SI

    cov_engine_1250, mode shift, corner FF
    check  #   slack  depth    skew  group       startpoint                                                                     endpoint
    setup  1  0.6574      5       -  path delay  u_apb.u_core.snapshot_counters[0]$_DFF_P_/QN                                   u_apb.u_regs.prdata[0]$_DFF_P_/D
    setup  2  0.6690      4       -  path delay  u_apb.u_core.snapshot_counters[103]$_DFF_P_/QN                                 u_apb.u_regs.prdata[7]$_DFF_P_/D
    setup  3  0.6732      4       -  path delay  u_apb.u_core.snapshot_counters[170]$_DFF_P_/QN                                 u_apb.u_regs.prdata[10]$_DFF_P_/D
    setup  4  0.6785      4       -  path delay  u_apb.u_core.snapshot_counters[15]$_DFF_P_/QN                                  u_apb.u_regs.prdata[15]$_DFF_P_/D
    setup  5  0.6793      4       -  path delay  u_apb.u_core.snapshot_counters[11]$_DFF_P_/QN                                  u_apb.u_regs.prdata[11]$_DFF_P_/D
    hold   1  0.0120      0  0.0390  clk         u_frontend.u_bin_manager.g_sram_data[3].u_data.g_group[0].bits[33]$_DFF_P_/QN  u_frontend.u_bin_manager.g_sram_data[2].u_data.g_group[0].bits[22]$_DFF_P_/SI
    hold   2  0.0126      1  0.0082  clk         g_slice[0].u_merge.bank_write_data[16]$_DFF_P_/QN                              g_slice[0].u_bank.u_macro/wdata_in[16]
    hold   3  0.0127      1  0.0409  clk         g_slice[7].u_merge.read_data[8]$_DFF_P_/QN                                     g_slice[6].u_merge.bank_write_mask[43]$_DFF_P_/SI
    hold   4  0.0131      1  0.0080  clk         g_slice[0].u_merge.bank_write_data[26]$_DFF_P_/QN                              g_slice[0].u_bank.u_macro/wdata_in[26]
    hold   5  0.0133      0  0.0375  clk         u_frontend.u_input.g_entry[0].u_entry.g_group[1].bits[120]$_DFF_P_/QN          u_frontend.u_input.g_entry[1].u_entry.g_group[1].bits[102]$_DFF_P_/SI
