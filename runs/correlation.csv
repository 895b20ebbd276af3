level,rank,endpoint,signoff_ns,grt_before_ns,grt_after_ns,final_before_ns,final_after_ns
sme_part,1,u_winner.st_b[2][16]$_DFF_P_/D,0.4855,0.4829,0.3397,0.4643,0.4011
sme_part,2,u_winner.st_a[2][16]$_DFF_P_/D,0.4934,0.4918,0.3477,0.4725,0.4102
sme_part,3,u_winner.st_a[3][16]$_DFF_P_/D,0.5104,0.5440,0.3239,0.5521,0.4455
sme_part,4,u_rowbuf.left_write_data[21]$_DFF_P_/D,0.5121,0.4781,0.4899,0.5364,0.5143
sme_part,5,u_rowbuf.left_write_data[13]$_DFF_P_/D,0.5156,0.5715,0.5867,0.5310,0.5190
sme_part,6,u_winner.st_b[0][16]$_DFF_P_/D,0.5160,0.5595,0.2343,0.5829,0.4345
sme_part,7,u_rowbuf.left_write_data[22]$_DFF_P_/D,0.5177,0.5728,0.5897,0.5153,0.5151
sme_part,8,u_winner.st_b[3][16]$_DFF_P_/D,0.5183,0.5523,0.3314,0.5591,0.4541
sme_part,9,u_rowbuf.left_write_data[28]$_DFF_P_/D,0.5184,0.5815,0.5996,0.5342,0.5250
sme_part,10,u_rowbuf.left_write_data[1]$_DFF_P_/D,0.5213,0.5781,0.5979,0.5332,0.5203
sme_part,11,u_rowbuf.left_write_data[23]$_DFF_P_/D,0.5215,0.5774,0.5930,0.5187,0.5204
sme_part,12,u_winner.st_a[0][16]$_DFF_P_/D,0.5254,0.5664,0.2438,0.5926,0.4450
sme_part,13,u_rowbuf.left_write_data[30]$_DFF_P_/D,0.5286,0.6052,0.6256,0.5299,0.5262
sme_part,14,u_rowbuf.left_write_data[14]$_DFF_P_/D,0.5398,0.5711,0.5880,0.5312,0.5341
sme_part,15,u_rowbuf.left_write_data[18]$_DFF_P_/D,0.5444,0.5857,0.6023,0.5411,0.5382
sme_part,16,u_rowbuf.left_write_data[0]$_DFF_P_/D,0.5474,0.5763,0.5939,0.5571,0.5489
sme_part,17,u_rowbuf.left_write_data[26]$_DFF_P_/D,0.5520,0.5990,0.6148,0.5413,0.5455
sme_part,18,u_winner.st_b[1][16]$_DFF_P_/D,0.5538,0.5558,0.4171,0.5434,0.4800
sme_part,19,u_winner.st_a[1][16]$_DFF_P_/D,0.5565,0.5678,0.4300,0.5423,0.4839
sme_part,20,g_lane[2].u_lane.delayed[0][8]$_DFF_P_/D,0.5594,0.5471,0.4346,0.5621,0.4854
sme_part,21,u_rowbuf.left_write_data[3]$_DFF_P_/D,0.5612,0.6041,0.6259,0.5508,0.5562
sme_part,22,u_rowbuf.left_write_data[19]$_DFF_P_/D,0.5635,0.5997,0.6189,0.5554,0.5549
sme_part,23,u_winner.st_b[3][15]$_DFF_P_/D,0.5654,0.6060,0.3782,0.6040,0.4994
sme_part,24,g_lane[2].u_lane.delayed[0][14]$_DFF_P_/D,0.5661,0.5620,0.4483,0.5717,0.4969
sme_part,25,g_lane[2].u_lane.delayed[0][9]$_DFF_P_/D,0.5688,0.5598,0.4455,0.5711,0.4989
sme_part,26,u_winner.st_a[3][15]$_DFF_P_/D,0.5714,0.6157,0.3877,0.6124,0.5086
sme_part,27,u_rowbuf.left_write_data[15]$_DFF_P_/D,0.5729,0.6039,0.6231,0.5662,0.5666
sme_part,28,g_lane[2].u_lane.delayed[0][1]$_DFF_P_/D,0.5802,0.5602,0.4448,0.5825,0.5095
sme_part,29,g_lane[2].u_lane.delayed[0][2]$_DFF_P_/D,0.5824,0.5633,0.4440,0.5841,0.5124
sme_part,30,g_lane[2].u_lane.delayed[0][13]$_DFF_P_/D,0.5830,0.5711,0.4570,0.5845,0.5134
sme_part,31,g_lane[2].u_lane.delayed[0][11]$_DFF_P_/D,0.5853,0.5741,0.4580,0.5865,0.5142
sme_part,32,g_lane[2].u_lane.delayed[0][12]$_DFF_P_/D,0.5913,0.5745,0.4589,0.5929,0.5222
sme_part,33,u_winner.st_b[0][15]$_DFF_P_/D,0.5914,0.6162,0.2556,0.6604,0.5023
sme_part,34,g_lane[2].u_lane.delayed[0][10]$_DFF_P_/D,0.5917,0.5809,0.4659,0.5941,0.5227
sme_part,35,u_winner.st_a[0][15]$_DFF_P_/D,0.5918,0.6214,0.2608,0.6610,0.5084
sme_part,36,g_lane[2].u_lane.delayed[0][15]$_DFF_P_/D,0.5921,0.5802,0.4632,0.5938,0.5220
sme_part,37,g_lane[2].u_lane.delayed[0][3]$_DFF_P_/D,0.5924,0.5732,0.4547,0.5901,0.5193
sme_part,38,g_lane[2].u_lane.delayed[0][6]$_DFF_P_/D,0.5947,0.5665,0.4515,0.5947,0.5234
sme_part,39,g_lane[2].u_lane.delayed[0][0]$_DFF_P_/D,0.5969,0.5734,0.4563,0.5957,0.5250
sme_part,40,g_lane[2].u_lane.delayed[0][4]$_DFF_P_/D,0.5971,0.5785,0.4625,0.5938,0.5237
sme_part,41,u_winner.st_b[2][15]$_DFF_P_/D,0.5998,0.5970,0.4502,0.5775,0.5162
sme_part,42,g_lane[2].u_lane.delayed[0][5]$_DFF_P_/D,0.6035,0.5804,0.4649,0.6029,0.5332
sme_part,43,u_rowbuf.left_write_data[6]$_DFF_P_/D,0.6084,0.5128,0.6299,0.5851,0.5954
sme_part,44,u_rowbuf.left_write_data[9]$_DFF_P_/D,0.6109,0.5247,0.6409,0.5878,0.5996
sme_part,45,u_rowbuf.left_write_data[5]$_DFF_P_/D,0.6118,0.5224,0.6398,0.5881,0.5996
sme_part,46,u_rowbuf.left_write_data[60]$_DFF_P_/D,0.6125,0.5352,0.6649,0.5969,0.6048
sme_part,47,u_rowbuf.left_write_data[46]$_DFF_P_/D,0.6125,0.5477,0.6636,0.5977,0.6065
sme_part,48,u_rowbuf.left_write_data[48]$_DFF_P_/D,0.6127,0.5538,0.6643,0.5976,0.6053
sme_part,49,u_winner.st_a[2][15]$_DFF_P_/D,0.6156,0.6118,0.4674,0.5913,0.5286
sme_part,50,u_rowbuf.left_write_data[43]$_DFF_P_/D,0.6186,0.5453,0.6529,0.5999,0.6081
sme_part,51,u_rowbuf.left_write_data[62]$_DFF_P_/D,0.6197,0.5456,0.6736,0.6036,0.6128
sme_part,52,u_rowbuf.left_write_data[8]$_DFF_P_/D,0.6200,0.5267,0.6373,0.5962,0.6086
sme_part,53,u_rowbuf.left_write_data[61]$_DFF_P_/D,0.6215,0.5352,0.6522,0.5961,0.6090
sme_part,54,u_rowbuf.left_write_data[51]$_DFF_P_/D,0.6234,0.5345,0.6497,0.5998,0.6133
sme_part,55,u_rowbuf.left_write_data[59]$_DFF_P_/D,0.6235,0.5647,0.6728,0.6053,0.6145
sme_part,56,u_rowbuf.left_write_data[50]$_DFF_P_/D,0.6249,0.5538,0.6615,0.6117,0.6193
sme_part,57,u_rowbuf.left_write_data[58]$_DFF_P_/D,0.6275,0.5607,0.6683,0.6102,0.6204
sme_part,58,g_lane[2].u_lane.delayed[0][7]$_DFF_P_/D,0.6314,0.6098,0.4929,0.6299,0.5602
sme_part,59,u_rowbuf.left_write_data[36]$_DFF_P_/D,0.6348,0.5652,0.6889,0.6158,0.6263
sme_part,60,u_rowbuf.left_write_data[49]$_DFF_P_/D,0.6364,0.5636,0.6779,0.6170,0.6273
sme_part,61,u_rowbuf.left_write_data[37]$_DFF_P_/D,0.6370,0.5624,0.6833,0.6178,0.6290
sme_part,62,u_rowbuf.left_write_data[27]$_DFF_P_/D,0.6382,0.5706,0.6787,0.6226,0.6326
sme_part,63,u_rowbuf.left_write_data[31]$_DFF_P_/D,0.6387,0.5598,0.6735,0.6191,0.6280
sme_part,64,u_rowbuf.left_write_data[44]$_DFF_P_/D,0.6395,0.5572,0.6855,0.6199,0.6308
sme_part,65,u_rowbuf.left_write_data[20]$_DFF_P_/D,0.6417,0.5692,0.6783,0.6265,0.6360
sme_part,66,u_rowbuf.left_write_data[55]$_DFF_P_/D,0.6425,0.5655,0.6630,0.6232,0.6329
sme_part,67,u_rowbuf.left_write_data[40]$_DFF_P_/D,0.6464,0.5621,0.6734,0.6273,0.6375
sme_part,68,u_rowbuf.left_write_data[34]$_DFF_P_/D,0.6468,0.5662,0.6908,0.6265,0.6381
sme_part,69,u_rowbuf.left_write_data[17]$_DFF_P_/D,0.6475,0.5668,0.6812,0.6288,0.6407
sme_part,70,g_lane[3].u_lane.delayed[0][8]$_DFF_P_/D,0.6495,0.6572,0.5151,0.6445,0.5715
sme_part,71,g_lane[3].u_lane.delayed[0][2]$_DFF_P_/D,0.6497,0.6599,0.5177,0.6442,0.5698
sme_part,72,u_rowbuf.left_write_data[35]$_DFF_P_/D,0.6498,0.5707,0.6867,0.6300,0.6397
sme_part,73,u_rowbuf.left_write_data[39]$_DFF_P_/D,0.6499,0.5678,0.6860,0.6291,0.6412
sme_part,74,u_rowbuf.left_write_data[24]$_DFF_P_/D,0.6500,0.5694,0.6852,0.6284,0.6385
sme_part,75,u_rowbuf.left_write_data[29]$_DFF_P_/D,0.6522,0.5711,0.6826,0.6338,0.6455
sme_part,76,u_rowbuf.left_write_data[16]$_DFF_P_/D,0.6525,0.5768,0.6828,0.6339,0.6463
sme_part,77,u_rowbuf.left_write_data[4]$_DFF_P_/D,0.6526,0.5689,0.6857,0.6323,0.6418
sme_part,78,g_lane[3].u_lane.delayed[0][1]$_DFF_P_/D,0.6529,0.6634,0.5212,0.6484,0.5749
sme_part,79,u_rowbuf.left_write_data[25]$_DFF_P_/D,0.6532,0.5615,0.6742,0.6343,0.6465
sme_part,80,g_lane[3].u_lane.delayed[0][7]$_DFF_P_/D,0.6555,0.6649,0.5225,0.6500,0.5779
sme_part,81,u_rowbuf.left_write_data[42]$_DFF_P_/D,0.6563,0.5755,0.6911,0.6363,0.6463
sme_part,82,u_rowbuf.left_write_data[63]$_DFF_P_/D,0.6568,0.5782,0.6817,0.6381,0.6489
sme_part,83,u_rowbuf.left_write_data[52]$_DFF_P_/D,0.6601,0.6359,0.7397,0.6480,0.6530
sme_part,84,u_winner.st_b[1][15]$_DFF_P_/D,0.6628,0.6678,0.5300,0.6524,0.5926
sme_part,85,u_rowbuf.left_write_data[45]$_DFF_P_/D,0.6634,0.5795,0.6951,0.6421,0.6535
sme_part,86,u_winner.st_a[1][15]$_DFF_P_/D,0.6637,0.6693,0.5310,0.6539,0.5944
sme_part,87,u_rowbuf.left_write_data[10]$_DFF_P_/D,0.6668,0.5830,0.7138,0.6439,0.6580
sme_part,88,u_rowbuf.left_write_data[2]$_DFF_P_/D,0.6678,0.5813,0.6954,0.6451,0.6561
sme_part,89,g_lane[3].u_lane.delayed[0][5]$_DFF_P_/D,0.6702,0.6736,0.5310,0.6660,0.5955
sme_part,90,u_rowbuf.left_write_data[54]$_DFF_P_/D,0.6706,0.5851,0.7001,0.6475,0.6602
sme_part,91,u_rowbuf.left_write_data[32]$_DFF_P_/D,0.6711,0.5824,0.6977,0.6458,0.6578
sme_part,92,u_rowbuf.left_write_data[7]$_DFF_P_/D,0.6714,0.5926,0.6988,0.6492,0.6621
sme_part,93,u_rowbuf.left_write_data[11]$_DFF_P_/D,0.6750,0.5945,0.7097,0.6514,0.6647
sme_part,94,u_winner.st_b[0][7]$_DFF_P_/D,0.6758,0.6708,0.3669,0.7265,0.5734
sme_part,95,u_rowbuf.left_write_data[56]$_DFF_P_/D,0.6776,0.6149,0.7221,0.6633,0.6688
sme_part,96,u_rowbuf.left_write_data[12]$_DFF_P_/D,0.6807,0.5967,0.7117,0.6564,0.6701
sme_part,97,g_lane[3].u_lane.delayed[0][15]$_DFF_P_/D,0.6809,0.6804,0.5478,0.6788,0.6092
sme_part,98,u_rowbuf.left_write_data[41]$_DFF_P_/D,0.6813,0.6282,0.7331,0.6659,0.6717
sme_part,99,g_lane[3].u_lane.delayed[0][13]$_DFF_P_/D,0.6816,0.6915,0.5604,0.6807,0.6115
sme_part,100,u_winner.st_a[0][7]$_DFF_P_/D,0.6826,0.7022,0.3723,0.7397,0.5803
sme_top,1,u_output.m_tdata[24]$_DFFE_PP0P_/D,0.1462,0.9598,0.3289,0.5922,0.1183
sme_top,2,u_output.spare[24]$_DFFE_PP_/D,0.1496,0.7486,0.3312,0.5946,0.1216
sme_top,3,u_output.buffer[0][21]$_DFFE_PP_/D,0.2890,1.6740,0.5878,0.6653,0.2549
sme_top,4,u_output.spare[30]$_DFFE_PP_/D,0.3014,0.7135,0.3958,0.6762,0.2693
sme_top,5,u_output.buffer[6][21]$_DFFE_PP_/D,0.3276,1.6350,0.5872,0.6942,0.2933
sme_top,6,u_output.m_tdata[20]$_DFFE_PP0P_/D,0.3342,0.9671,0.4491,0.7335,0.3043
sme_top,7,u_output.spare[20]$_DFFE_PP_/D,0.3628,0.9680,0.4827,0.7614,0.3323
sme_top,8,u_output.buffer[4][21]$_DFFE_PP_/D,0.3633,1.6560,0.5998,0.7300,0.3281
sme_top,9,u_output.buffer[7][21]$_DFFE_PP_/D,0.3833,1.7300,0.6713,0.7420,0.3409
sme_top,10,u_output.buffer[3][24]$_DFFE_PP_/D,0.3895,1.4080,0.5587,0.8210,0.3638
sme_top,11,u_output.buffer[3][21]$_DFFE_PP_/D,0.3973,1.7600,0.6820,0.7588,0.3603
sme_top,12,u_output.buffer[5][21]$_DFFE_PP_/D,0.4061,1.7160,0.6732,0.7666,0.3703
sme_top,13,u_output.buffer[14][24]$_DFFE_PP_/D,0.4084,1.4330,0.5696,0.8390,0.3834
sme_top,14,u_output.buffer[9][24]$_DFFE_PP_/D,0.4299,1.4550,0.5915,0.8600,0.4073
sme_top,15,u_norm_left.g_divider[3].u_divider.rem_b[2]$_DFF_P_/D,0.4302,0.4692,0.3808,0.5096,0.3925
sme_top,16,u_output.m_tdata[29]$_DFFE_PP0P_/D,0.4391,0.9312,0.5893,0.8118,0.4151
sme_top,17,u_norm_right.g_divider[2].u_divider.sample[6]$_DFF_P_/D,0.4411,1.0210,0.4119,0.6813,0.4307
sme_top,18,u_output.buffer[2][24]$_DFFE_PP_/D,0.4443,1.4470,0.6209,0.8750,0.4216
sme_top,19,u_output.spare[29]$_DFFE_PP_/D,0.4526,0.9520,0.6021,0.8254,0.4308
sme_top,20,u_output.buffer[7][24]$_DFFE_PP_/D,0.4550,1.4630,0.6383,0.8830,0.4315
sme_top,21,u_norm_right.g_divider[5].u_divider.rem_c[13]$_DFF_P_/D,0.4693,0.5459,0.3984,0.5009,0.3973
sme_top,22,u_output.m_tdata[30]$_DFFE_PP0P_/D,0.4874,0.8997,0.6035,0.8537,0.4531
sme_top,23,u_norm_right.g_divider[1].u_divider.rem_c[13]$_DFF_P_/D,0.4933,0.4963,0.4166,0.5129,0.4333
sme_top,24,u_norm_right.g_divider[4].u_divider.rem_b[11]$_DFF_P_/D,0.4982,0.5276,0.4362,0.5289,0.4258
sme_top,25,u_norm_right.g_divider[0].u_divider.rem_c[1]$_DFF_P_/D,0.5013,0.5151,0.4048,0.5243,0.4355
sme_top,26,u_norm_right.g_divider[4].u_divider.rem_b[1]$_DFF_P_/D,0.5061,0.5353,0.4443,0.5385,0.4375
sme_top,27,u_norm_right.g_divider[4].u_divider.rem_b[2]$_DFF_P_/D,0.5082,0.5346,0.4425,0.5404,0.4392
sme_top,28,u_norm_left.g_divider[3].u_divider.rem_b[0]$_DFF_P_/D,0.5084,0.3991,0.3200,0.5764,0.4586
sme_top,29,u_norm_right.g_divider[4].u_divider.rem_b[10]$_DFF_P_/D,0.5085,0.5269,0.4376,0.5392,0.4379
sme_top,30,u_norm_right.g_divider[7].u_divider.rem_b[3]$_DFF_P_/D,0.5087,0.5096,0.4326,0.5195,0.4450
sme_top,31,u_norm_right.g_divider[2].u_divider.rem_c[13]$_DFF_P_/D,0.5139,0.5178,0.3870,0.5305,0.4331
sme_top,32,u_norm_right.g_divider[1].u_divider.rem_c[3]$_DFF_P_/D,0.5143,0.5281,0.4326,0.5357,0.4531
sme_top,33,u_norm_right.g_divider[7].u_divider.rem_b[2]$_DFF_P_/D,0.5173,0.5201,0.4454,0.5268,0.4536
sme_top,34,u_norm_right.g_divider[7].u_divider.rem_b[11]$_DFF_P_/D,0.5173,0.5822,0.4257,0.5477,0.4605
sme_top,35,u_norm_right.g_divider[1].u_divider.rem_c[0]$_DFF_P_/D,0.5183,0.5260,0.4344,0.5399,0.4558
sme_top,36,u_norm_right.g_divider[6].u_divider.rem_c[9]$_DFF_P_/D,0.5192,0.5784,0.4234,0.5566,0.4509
sme_top,37,u_norm_right.g_divider[4].u_divider.rem_b[3]$_DFF_P_/D,0.5196,0.5406,0.4499,0.5513,0.4520
sme_top,38,u_norm_right.g_divider[4].u_divider.rem_b[8]$_DFF_P_/D,0.5199,0.5415,0.4562,0.5551,0.4510
sme_top,39,u_norm_right.g_divider[1].u_divider.rem_c[1]$_DFF_P_/D,0.5206,0.5204,0.4092,0.5465,0.4656
sme_top,40,u_norm_right.g_divider[7].u_divider.rem_b[1]$_DFF_P_/D,0.5212,0.5232,0.4458,0.5304,0.4541
sme_top,41,u_norm_right.g_divider[5].u_divider.rem_c[12]$_DFF_P_/D,0.5221,0.5824,0.4224,0.5547,0.4474
sme_top,42,u_norm_right.g_divider[4].u_divider.rem_b[4]$_DFF_P_/D,0.5246,0.5466,0.4562,0.5557,0.4572
sme_top,43,u_norm_right.g_divider[5].u_divider.rem_c[10]$_DFF_P_/D,0.5256,0.6023,0.4442,0.5577,0.4535
sme_top,44,u_norm_right.g_divider[1].u_divider.rem_c[7]$_DFF_P_/D,0.5256,0.5267,0.4319,0.5470,0.4665
sme_top,45,u_norm_right.g_divider[1].u_divider.rem_c[2]$_DFF_P_/D,0.5268,0.5251,0.4259,0.5520,0.4691
sme_top,46,u_norm_right.g_divider[4].u_divider.rem_b[0]$_DFF_P_/D,0.5271,0.5520,0.4585,0.5573,0.4588
sme_top,47,u_norm_right.g_divider[0].u_divider.rem_b[10]$_DFF_P_/D,0.5277,0.5578,0.4167,0.5532,0.4536
sme_top,48,u_norm_right.g_divider[4].u_divider.rem_b[5]$_DFF_P_/D,0.5279,0.5490,0.4574,0.5588,0.4601
sme_top,49,u_norm_right.g_divider[5].u_divider.rem_c[0]$_DFF_P_/D,0.5291,0.5906,0.4511,0.5571,0.4625
sme_top,50,u_norm_right.g_divider[5].u_divider.rem_c[7]$_DFF_P_/D,0.5296,0.5965,0.4640,0.5566,0.4572
sme_top,51,u_norm_right.g_divider[0].u_divider.rem_c[13]$_DFF_P_/D,0.5299,0.5233,0.4584,0.5262,0.4541
sme_top,52,u_norm_right.g_divider[0].u_divider.rem_c[5]$_DFF_P_/D,0.5306,0.5569,0.4189,0.5471,0.4602
sme_top,53,u_norm_right.g_divider[7].u_divider.rem_b[0]$_DFF_P_/D,0.5308,0.5423,0.4601,0.5428,0.4673
sme_top,54,u_norm_right.g_divider[1].u_divider.rem_c[4]$_DFF_P_/D,0.5312,0.5345,0.4359,0.5580,0.4769
sme_top,55,u_norm_left.g_divider[5].u_divider.rem_b[4]$_DFF_P_/D,0.5336,0.5592,0.5311,0.5586,0.4856
sme_top,56,u_norm_right.g_divider[5].u_divider.rem_b[7]$_DFF_P_/D,0.5340,0.5927,0.5210,0.5528,0.4719
sme_top,57,u_norm_right.g_divider[5].u_divider.rem_b[13]$_DFF_P_/D,0.5347,0.5989,0.5294,0.5525,0.4711
sme_top,58,u_norm_right.g_divider[0].u_divider.rem_c[3]$_DFF_P_/D,0.5364,0.5601,0.4423,0.5537,0.4675
sme_top,59,u_norm_right.g_divider[5].u_divider.rem_c[5]$_DFF_P_/D,0.5375,0.6047,0.4733,0.5659,0.4690
sme_top,60,u_norm_right.g_divider[5].u_divider.rem_b[3]$_DFF_P_/D,0.5381,0.5732,0.4885,0.5545,0.4763
sme_top,61,u_norm_right.g_divider[1].u_divider.rem_c[5]$_DFF_P_/D,0.5392,0.5435,0.4453,0.5641,0.4831
sme_top,62,u_norm_right.g_divider[1].u_divider.rem_c[9]$_DFF_P_/D,0.5396,0.5425,0.4481,0.5620,0.4857
sme_top,63,u_norm_left.g_divider[6].u_divider.rem_b[0]$_DFF_P_/D,0.5401,0.4391,0.3521,0.6091,0.4834
sme_top,64,u_norm_right.g_divider[4].u_divider.rem_b[9]$_DFF_P_/D,0.5405,0.5648,0.4788,0.5718,0.4726
sme_top,65,u_norm_left.g_divider[5].u_divider.rem_b[0]$_DFF_P_/D,0.5412,0.5699,0.5317,0.5662,0.4957
sme_top,66,u_norm_right.g_divider[5].u_divider.rem_b[11]$_DFF_P_/D,0.5417,0.6015,0.5299,0.5582,0.4775
sme_top,67,u_norm_right.g_divider[7].u_divider.rem_b[7]$_DFF_P_/D,0.5418,0.5845,0.4592,0.5702,0.4852
sme_top,68,u_norm_left.g_divider[1].u_divider.rem_c[13]$_DFF_P_/D,0.5424,0.6444,0.5583,0.5566,0.4781
sme_top,69,u_norm_right.g_divider[7].u_divider.rem_b[12]$_DFF_P_/D,0.5434,0.5632,0.4694,0.5694,0.4849
sme_top,70,u_norm_right.g_divider[7].u_divider.rem_b[13]$_DFF_P_/D,0.5442,0.5931,0.4658,0.5694,0.4871
sme_top,71,u_norm_left.g_divider[3].u_divider.rem_c[2]$_DFF_P_/D,0.5470,0.5668,0.4573,0.5715,0.4835
sme_top,72,u_norm_right.g_divider[5].u_divider.rem_c[8]$_DFF_P_/D,0.5478,0.6095,0.4691,0.5743,0.4765
sme_top,73,u_norm_left.g_divider[5].u_divider.rem_b[1]$_DFF_P_/D,0.5499,0.5953,0.5209,0.5783,0.4997
sme_top,74,u_norm_right.g_divider[5].u_divider.rem_b[12]$_DFF_P_/D,0.5499,0.6060,0.5094,0.5753,0.4860
sme_top,75,u_norm_right.g_divider[4].u_divider.rem_c[1]$_DFF_P_/D,0.5509,0.5813,0.5060,0.5855,0.4772
sme_top,76,u_norm_left.g_divider[6].u_divider.rem_c[7]$_DFF_P_/D,0.5519,0.4582,0.3581,0.5943,0.4921
sme_top,77,u_norm_right.g_divider[1].u_divider.rem_c[10]$_DFF_P_/D,0.5526,0.5528,0.4591,0.5729,0.4972
sme_top,78,u_norm_left.g_divider[5].u_divider.rem_b[11]$_DFF_P_/D,0.5530,0.5763,0.5483,0.5793,0.5035
sme_top,79,u_norm_right.g_divider[2].u_divider.rem_b[8]$_DFF_P_/D,0.5530,0.5736,0.5013,0.5775,0.4975
sme_top,80,u_norm_left.g_divider[6].u_divider.rem_c[5]$_DFF_P_/D,0.5532,0.4681,0.3694,0.5953,0.4928
sme_top,81,u_norm_right.g_divider[7].u_divider.rem_b[9]$_DFF_P_/D,0.5538,0.6031,0.4766,0.5818,0.4980
sme_top,82,u_norm_left.g_divider[3].u_divider.rem_c[3]$_DFF_P_/D,0.5560,0.5828,0.4587,0.5817,0.4958
sme_top,83,u_norm_right.g_divider[5].u_divider.rem_c[1]$_DFF_P_/D,0.5571,0.6005,0.4602,0.5873,0.4900
sme_top,84,u_norm_right.g_divider[4].u_divider.rem_b[7]$_DFF_P_/D,0.5572,0.6072,0.5131,0.5899,0.4897
sme_top,85,u_norm_right.g_divider[4].u_divider.rem_c[5]$_DFF_P_/D,0.5592,0.5412,0.5242,0.5734,0.4825
sme_top,86,u_norm_right.g_divider[6].u_divider.rem_c[11]$_DFF_P_/D,0.5597,0.6220,0.4681,0.5975,0.4900
sme_top,87,u_output.buffer[1][21]$_DFFE_PP_/D,0.5608,1.5370,0.8580,0.9223,0.5241
sme_top,88,u_norm_right.g_divider[6].u_divider.rem_c[10]$_DFF_P_/D,0.5609,0.6269,0.4727,0.5973,0.4907
sme_top,89,u_norm_right.g_divider[0].u_divider.rem_b[8]$_DFF_P_/D,0.5617,0.6009,0.4530,0.5883,0.4908
sme_top,90,u_norm_right.g_divider[2].u_divider.rem_b[11]$_DFF_P_/D,0.5632,0.5814,0.5108,0.5885,0.5100
sme_top,91,u_norm_right.g_divider[6].u_divider.rem_c[12]$_DFF_P_/D,0.5646,0.6231,0.4714,0.5984,0.4882
sme_top,92,u_norm_right.g_divider[4].u_divider.rem_c[3]$_DFF_P_/D,0.5650,0.5920,0.5059,0.5893,0.4891
sme_top,93,u_norm_right.g_divider[0].u_divider.rem_b[0]$_DFF_P_/D,0.5652,0.5846,0.4271,0.5958,0.4941
sme_top,94,u_norm_right.g_divider[7].u_divider.rem_b[8]$_DFF_P_/D,0.5654,0.6200,0.4912,0.5929,0.5100
sme_top,95,u_norm_right.g_divider[4].u_divider.rem_b[12]$_DFF_P_/D,0.5658,0.5978,0.5115,0.5956,0.4967
sme_top,96,u_norm_left.g_divider[3].u_divider.rem_c[10]$_DFF_P_/D,0.5676,0.6118,0.4942,0.5876,0.5037
sme_top,97,u_norm_left.g_divider[1].u_divider.rem_c[6]$_DFF_P_/D,0.5680,0.6783,0.5985,0.5891,0.5120
sme_top,98,u_norm_right.g_divider[0].u_divider.rem_b[11]$_DFF_P_/D,0.5681,0.6046,0.4618,0.5941,0.4966
sme_top,99,u_norm_right.g_divider[0].u_divider.rem_c[4]$_DFF_P_/D,0.5686,0.5909,0.4483,0.5855,0.4969
sme_top,100,u_norm_left.g_divider[3].u_divider.rem_b[5]$_DFF_P_/D,0.5686,0.6011,0.5573,0.5838,0.5043
