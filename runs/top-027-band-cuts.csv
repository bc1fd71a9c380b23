x_um,M2_tracks,M2_blocked,M2_free,M2_capacity,M2_demand,M2_free_ratio,M2_capacity_ratio,M4_tracks,M4_blocked,M4_free,M4_capacity,M4_demand,M4_free_ratio,M4_capacity_ratio,M6_tracks,M6_blocked,M6_free,M6_capacity,M6_demand,M6_free_ratio,M6_capacity_ratio,total_tracks,total_blocked,total_free,total_capacity,total_demand,total_free_ratio,total_capacity_ratio
5.13,2279,0,2279,1392,45,0.020,0.032,1853,0,1853,1541,42,0.023,0.027,1390,0,1390,1062,0,0.000,0.000,5522,0,5522,3995,87,0.016,0.022
10.26,2279,852,1427,824,50,0.035,0.061,1853,700,1153,949,54,0.047,0.057,1390,0,1390,1062,0,0.000,0.000,5522,1552,3970,2835,104,0.026,0.037
14.82,2279,0,2279,1388,88,0.039,0.063,1853,0,1853,1541,196,0.106,0.127,1390,0,1390,1062,48,0.035,0.045,5522,0,5522,3991,332,0.060,0.083
19.95,2279,0,2279,1382,142,0.062,0.103,1853,0,1853,1541,105,0.057,0.068,1390,0,1390,1062,77,0.055,0.073,5522,0,5522,3985,324,0.059,0.081
25.08,2279,852,1427,773,185,0.130,0.239,1853,700,1153,949,128,0.111,0.135,1390,0,1390,1062,77,0.055,0.073,5522,1552,3970,2784,390,0.098,0.140
30.21,2279,0,2279,1365,225,0.099,0.165,1853,0,1853,1541,234,0.126,0.152,1390,0,1390,1062,128,0.092,0.121,5522,0,5522,3968,587,0.106,0.148
34.77,2279,852,1427,756,272,0.191,0.360,1853,0,1853,1060,176,0.095,0.166,1390,0,1390,1062,148,0.106,0.139,5522,852,4670,2878,596,0.128,0.207
39.90,2279,852,1427,766,293,0.205,0.383,1853,700,1153,949,174,0.151,0.183,1390,0,1390,1062,150,0.108,0.141,5522,1552,3970,2777,617,0.155,0.222
45.03,2279,0,2279,1329,348,0.153,0.262,1853,0,1853,1346,362,0.195,0.269,1390,0,1390,1062,126,0.091,0.119,5522,0,5522,3737,836,0.151,0.224
50.16,2279,0,2279,1236,416,0.183,0.337,1853,0,1853,1206,309,0.167,0.256,1390,0,1390,1062,98,0.071,0.092,5522,0,5522,3504,823,0.149,0.235
54.72,2279,0,2279,1225,454,0.199,0.371,1853,0,1853,1541,329,0.178,0.213,1390,0,1390,1062,83,0.060,0.078,5522,0,5522,3828,866,0.157,0.226
59.85,2279,0,2279,1276,472,0.207,0.370,1853,0,1853,1541,315,0.170,0.204,1390,0,1390,1062,75,0.054,0.071,5522,0,5522,3879,862,0.156,0.222
64.98,2279,0,2279,1267,566,0.248,0.447,1853,0,1853,1541,350,0.189,0.227,1390,0,1390,1062,73,0.053,0.069,5522,0,5522,3870,989,0.179,0.256
70.11,2279,0,2279,1272,584,0.256,0.459,1853,0,1853,1541,373,0.201,0.242,1390,0,1390,1062,69,0.050,0.065,5522,0,5522,3875,1026,0.186,0.265
75.24,2279,0,2279,1240,560,0.246,0.452,1853,0,1853,1541,355,0.192,0.230,1390,0,1390,1062,62,0.045,0.058,5522,0,5522,3843,977,0.177,0.254
79.80,2279,0,2279,1206,610,0.268,0.506,1853,0,1853,1541,375,0.202,0.243,1390,0,1390,1062,54,0.039,0.051,5522,0,5522,3809,1039,0.188,0.273
84.93,2279,0,2279,1192,596,0.262,0.500,1853,0,1853,1541,392,0.212,0.254,1390,0,1390,1062,32,0.023,0.030,5522,0,5522,3795,1020,0.185,0.269
90.06,2279,0,2279,1239,576,0.253,0.465,1853,0,1853,1541,331,0.179,0.215,1390,0,1390,1062,25,0.018,0.024,5522,0,5522,3842,932,0.169,0.243
95.19,2279,0,2279,1257,455,0.200,0.362,1853,0,1853,1541,284,0.153,0.184,1390,0,1390,1062,20,0.014,0.019,5522,0,5522,3860,759,0.137,0.197
99.75,2279,0,2279,1293,415,0.182,0.321,1853,0,1853,1541,232,0.125,0.151,1390,0,1390,1062,20,0.014,0.019,5522,0,5522,3896,667,0.121,0.171
104.88,2279,0,2279,1284,363,0.159,0.283,1853,0,1853,1541,197,0.106,0.128,1390,0,1390,1062,21,0.015,0.020,5522,0,5522,3887,581,0.105,0.149
110.01,2279,0,2279,1304,301,0.132,0.231,1853,0,1853,1374,148,0.080,0.108,1390,0,1390,1062,25,0.018,0.024,5522,0,5522,3740,474,0.086,0.127
115.14,2279,0,2279,1302,283,0.124,0.217,1853,0,1853,1206,126,0.068,0.104,1390,0,1390,1062,35,0.025,0.033,5522,0,5522,3570,444,0.080,0.124
120.27,2279,0,2279,1315,238,0.104,0.181,1853,0,1853,1373,115,0.062,0.084,1390,0,1390,1062,47,0.034,0.044,5522,0,5522,3750,400,0.072,0.107
124.83,2279,0,2279,1315,240,0.105,0.183,1853,0,1853,1541,125,0.067,0.081,1390,0,1390,1062,55,0.040,0.052,5522,0,5522,3918,420,0.076,0.107
129.96,2279,0,2279,1315,240,0.105,0.183,1853,0,1853,1541,144,0.078,0.093,1390,0,1390,1062,65,0.047,0.061,5522,0,5522,3918,449,0.081,0.115
135.09,2279,0,2279,1315,238,0.104,0.181,1853,0,1853,1541,155,0.084,0.101,1390,0,1390,1062,83,0.060,0.078,5522,0,5522,3918,476,0.086,0.121
140.22,2279,0,2279,1315,217,0.095,0.165,1853,0,1853,1541,188,0.101,0.122,1390,0,1390,1062,98,0.071,0.092,5522,0,5522,3918,503,0.091,0.128
144.78,2279,0,2279,1310,200,0.088,0.153,1853,0,1853,1541,183,0.099,0.119,1390,0,1390,1062,110,0.079,0.104,5522,0,5522,3913,493,0.089,0.126
149.91,2279,0,2279,1310,150,0.066,0.115,1853,0,1853,1541,179,0.097,0.116,1390,0,1390,1062,165,0.119,0.155,5522,0,5522,3913,494,0.089,0.126
155.04,2279,852,1427,821,156,0.109,0.190,1853,700,1153,949,186,0.161,0.196,1390,0,1390,1062,175,0.126,0.165,5522,1552,3970,2832,517,0.130,0.183
160.17,2279,852,1427,810,189,0.132,0.233,1853,700,1153,949,199,0.173,0.210,1390,0,1390,1062,177,0.127,0.167,5522,1552,3970,2821,565,0.142,0.200
164.73,2279,0,2279,1384,231,0.101,0.167,1853,0,1853,1541,275,0.148,0.178,1390,0,1390,1062,235,0.169,0.221,5522,0,5522,3987,741,0.134,0.186
169.86,2279,852,1427,810,248,0.174,0.306,1853,700,1153,949,264,0.229,0.278,1390,0,1390,1062,261,0.188,0.246,5522,1552,3970,2821,773,0.195,0.274
174.99,2279,0,2279,1381,250,0.110,0.181,1853,0,1853,1541,459,0.248,0.298,1390,0,1390,1062,287,0.206,0.270,5522,0,5522,3984,996,0.180,0.250
180.12,2279,0,2279,1328,333,0.146,0.251,1853,0,1853,1444,406,0.219,0.281,1390,0,1390,1062,322,0.232,0.303,5522,0,5522,3834,1061,0.192,0.277
185.25,2279,852,1427,723,441,0.309,0.610,1853,700,1153,754,421,0.365,0.558,1390,0,1390,1062,335,0.241,0.315,5522,1552,3970,2539,1197,0.302,0.471
189.81,2279,0,2279,1313,459,0.201,0.350,1853,0,1853,1541,597,0.322,0.387,1390,0,1390,1062,336,0.242,0.316,5522,0,5522,3916,1392,0.252,0.355
194.94,2279,0,2279,1199,431,0.189,0.359,1853,0,1853,1541,543,0.293,0.352,1390,0,1390,1062,307,0.221,0.289,5522,0,5522,3802,1281,0.232,0.337
200.07,2279,0,2279,1150,473,0.208,0.411,1853,0,1853,1541,509,0.275,0.330,1390,0,1390,1062,287,0.206,0.270,5522,0,5522,3753,1269,0.230,0.338
205.20,2279,0,2279,1219,464,0.204,0.381,1853,0,1853,1541,469,0.253,0.304,1390,0,1390,1062,282,0.203,0.266,5522,0,5522,3822,1215,0.220,0.318
209.76,2279,0,2279,1252,423,0.186,0.338,1853,0,1853,1541,443,0.239,0.287,1390,0,1390,1062,273,0.196,0.257,5522,0,5522,3855,1139,0.206,0.295
214.89,2279,0,2279,1261,376,0.165,0.298,1853,0,1853,1541,420,0.227,0.273,1390,0,1390,1062,244,0.176,0.230,5522,0,5522,3864,1040,0.188,0.269
220.02,2279,0,2279,1294,400,0.176,0.309,1853,0,1853,1541,412,0.222,0.267,1390,0,1390,1062,271,0.195,0.255,5522,0,5522,3897,1083,0.196,0.278
225.15,2279,852,1427,763,363,0.254,0.476,1853,700,1153,949,429,0.372,0.452,1390,0,1390,1062,286,0.206,0.269,5522,1552,3970,2774,1078,0.272,0.389
230.28,2279,0,2279,1327,355,0.156,0.268,1853,0,1853,1541,570,0.308,0.370,1390,0,1390,1062,319,0.229,0.300,5522,0,5522,3930,1244,0.225,0.317
234.84,2279,0,2279,1288,358,0.157,0.278,1853,0,1853,1541,424,0.229,0.275,1390,0,1390,1062,342,0.246,0.322,5522,0,5522,3891,1124,0.204,0.289
239.97,2279,852,1427,781,331,0.232,0.424,1853,700,1153,949,398,0.345,0.419,1390,0,1390,1062,344,0.247,0.324,5522,1552,3970,2792,1073,0.270,0.384
245.10,2279,0,2279,1351,325,0.143,0.241,1853,0,1853,1541,540,0.291,0.350,1390,0,1390,1062,371,0.267,0.349,5522,0,5522,3954,1236,0.224,0.313
250.23,2279,852,1427,807,333,0.233,0.413,1853,700,1153,754,400,0.347,0.531,1390,0,1390,1062,439,0.316,0.413,5522,1552,3970,2623,1172,0.295,0.447
254.79,2279,852,1427,808,309,0.217,0.382,1853,700,1153,949,389,0.337,0.410,1390,0,1390,1062,439,0.316,0.413,5522,1552,3970,2819,1137,0.286,0.403
259.92,2279,0,2279,1270,362,0.159,0.285,1853,0,1853,1541,560,0.302,0.363,1390,0,1390,1062,449,0.323,0.423,5522,0,5522,3873,1371,0.248,0.354
265.05,2279,0,2279,1277,439,0.193,0.344,1853,0,1853,1541,532,0.287,0.345,1390,0,1390,1062,434,0.312,0.409,5522,0,5522,3880,1405,0.254,0.362
270.18,2279,0,2279,1285,403,0.177,0.314,1853,0,1853,1541,566,0.305,0.367,1390,0,1390,1062,429,0.309,0.404,5522,0,5522,3888,1398,0.253,0.360
274.74,2279,0,2279,1212,417,0.183,0.344,1853,0,1853,1541,573,0.309,0.372,1390,0,1390,1062,445,0.320,0.419,5522,0,5522,3815,1435,0.260,0.376
279.87,2279,0,2279,1163,573,0.251,0.493,1853,0,1853,1541,688,0.371,0.446,1390,0,1390,1062,465,0.335,0.438,5522,0,5522,3766,1726,0.313,0.458
285.00,2279,0,2279,1282,464,0.204,0.362,1853,0,1853,1541,790,0.426,0.513,1390,0,1390,1062,539,0.388,0.508,5522,0,5522,3885,1793,0.325,0.462
290.13,2279,852,1427,704,372,0.261,0.528,1853,700,1153,949,643,0.558,0.678,1390,0,1390,1062,618,0.445,0.582,5522,1552,3970,2715,1633,0.411,0.601
295.26,2279,852,1427,695,367,0.257,0.528,1853,0,1853,1246,671,0.362,0.539,1390,0,1390,1062,614,0.442,0.578,5522,852,4670,3003,1652,0.354,0.550
299.82,2279,852,1427,710,432,0.303,0.608,1853,700,1153,949,687,0.596,0.724,1390,0,1390,1062,628,0.452,0.591,5522,1552,3970,2721,1747,0.440,0.642
304.95,2279,0,2279,1298,425,0.186,0.327,1853,0,1853,1541,785,0.424,0.509,1390,0,1390,1062,567,0.408,0.534,5522,0,5522,3901,1777,0.322,0.456
310.08,2279,852,1427,713,351,0.246,0.492,1853,700,1153,949,667,0.578,0.703,1390,0,1390,1062,518,0.373,0.488,5522,1552,3970,2724,1536,0.387,0.564
315.21,2279,852,1427,747,391,0.274,0.523,1853,700,1153,852,623,0.540,0.731,1390,0,1390,1062,487,0.350,0.459,5522,1552,3970,2661,1501,0.378,0.564
319.77,2279,0,2279,1320,425,0.186,0.322,1853,0,1853,1541,702,0.379,0.456,1390,0,1390,1062,531,0.382,0.500,5522,0,5522,3923,1658,0.300,0.423
324.90,2279,852,1427,745,430,0.301,0.577,1853,700,1153,949,612,0.531,0.645,1390,0,1390,1062,544,0.391,0.512,5522,1552,3970,2756,1586,0.399,0.575
330.03,2279,852,1427,754,457,0.320,0.606,1853,700,1153,949,587,0.509,0.619,1390,0,1390,1062,516,0.371,0.486,5522,1552,3970,2765,1560,0.393,0.564
335.16,2279,0,2279,1249,447,0.196,0.358,1853,0,1853,1541,671,0.362,0.435,1390,0,1390,1062,548,0.394,0.516,5522,0,5522,3852,1666,0.302,0.433
339.72,2279,852,1427,784,446,0.313,0.569,1853,700,1153,949,587,0.509,0.619,1390,0,1390,1062,600,0.432,0.565,5522,1552,3970,2795,1633,0.411,0.584
344.85,2279,852,1427,769,412,0.289,0.536,1853,700,1153,949,586,0.508,0.617,1390,0,1390,1062,602,0.433,0.567,5522,1552,3970,2780,1600,0.403,0.576
349.98,2279,0,2279,1269,398,0.175,0.314,1853,0,1853,1541,745,0.402,0.483,1390,0,1390,1062,593,0.427,0.558,5522,0,5522,3872,1736,0.314,0.448
355.11,2279,0,2279,1199,612,0.269,0.510,1853,0,1853,1541,837,0.452,0.543,1390,0,1390,1062,590,0.424,0.556,5522,0,5522,3802,2039,0.369,0.536
360.24,2279,0,2279,1132,642,0.282,0.567,1853,0,1853,1541,924,0.499,0.600,1390,0,1390,1062,606,0.436,0.571,5522,0,5522,3735,2172,0.393,0.582
364.80,2279,0,2279,1132,552,0.242,0.488,1853,0,1853,1541,868,0.468,0.563,1390,0,1390,1062,638,0.459,0.601,5522,0,5522,3735,2058,0.373,0.551
369.93,2279,0,2279,1067,599,0.263,0.561,1853,0,1853,1541,887,0.479,0.576,1390,0,1390,1062,664,0.478,0.625,5522,0,5522,3670,2150,0.389,0.586
375.06,2279,0,2279,1120,540,0.237,0.482,1853,0,1853,1541,924,0.499,0.600,1390,0,1390,1062,697,0.501,0.656,5522,0,5522,3723,2161,0.391,0.580
380.19,2279,0,2279,933,420,0.184,0.450,1853,0,1853,1541,981,0.529,0.637,1390,0,1390,1062,734,0.528,0.691,5522,0,5522,3536,2135,0.387,0.604
384.75,2279,0,2279,827,500,0.219,0.605,1853,0,1853,1373,1184,0.639,0.862,1390,0,1390,1062,783,0.563,0.737,5522,0,5522,3262,2467,0.447,0.756
389.88,2279,0,2279,1152,624,0.274,0.542,1853,0,1853,1541,1083,0.584,0.703,1390,0,1390,1062,814,0.586,0.766,5522,0,5522,3755,2521,0.457,0.671
395.01,2279,0,2279,825,476,0.209,0.577,1853,0,1853,1541,1138,0.614,0.738,1390,0,1390,1062,830,0.597,0.782,5522,0,5522,3428,2444,0.443,0.713
400.14,2279,0,2279,1201,624,0.274,0.520,1853,0,1853,1541,1110,0.599,0.720,1390,0,1390,1062,849,0.611,0.799,5522,0,5522,3804,2583,0.468,0.679
405.27,2279,0,2279,1095,504,0.221,0.460,1853,0,1853,1541,1150,0.621,0.746,1390,0,1390,1062,852,0.613,0.802,5522,0,5522,3698,2506,0.454,0.678
409.83,2279,0,2279,743,414,0.182,0.557,1853,0,1853,1541,1121,0.605,0.727,1390,0,1390,1062,826,0.594,0.778,5522,0,5522,3346,2361,0.428,0.706
414.96,2279,0,2279,972,479,0.210,0.493,1853,0,1853,1541,1013,0.547,0.657,1390,0,1390,1062,815,0.586,0.767,5522,0,5522,3575,2307,0.418,0.645
420.09,2279,0,2279,1207,632,0.277,0.524,1853,0,1853,1541,1134,0.612,0.736,1390,0,1390,1062,856,0.616,0.806,5522,0,5522,3810,2622,0.475,0.688
425.22,2279,0,2279,1138,677,0.297,0.595,1853,0,1853,1541,1178,0.636,0.764,1390,0,1390,1062,909,0.654,0.856,5522,0,5522,3741,2764,0.501,0.739
429.78,2279,0,2279,928,572,0.251,0.616,1853,0,1853,1541,1279,0.690,0.830,1390,0,1390,1062,909,0.654,0.856,5522,0,5522,3531,2760,0.500,0.782
434.91,2279,0,2279,1108,618,0.271,0.558,1853,0,1853,1541,1254,0.677,0.814,1390,0,1390,1062,902,0.649,0.849,5522,0,5522,3711,2774,0.502,0.748
440.04,2279,0,2279,763,589,0.258,0.772,1853,0,1853,1541,1243,0.671,0.807,1390,0,1390,1062,860,0.619,0.810,5522,0,5522,3366,2692,0.488,0.800
445.17,2279,0,2279,1251,608,0.267,0.486,1853,0,1853,1541,1065,0.575,0.691,1390,0,1390,1062,860,0.619,0.810,5522,0,5522,3854,2533,0.459,0.657
449.73,2279,0,2279,1055,573,0.251,0.543,1853,0,1853,1206,1141,0.616,0.946,1390,0,1390,1062,943,0.678,0.888,5522,0,5522,3323,2657,0.481,0.800
454.86,2279,0,2279,1015,710,0.312,0.700,1853,0,1853,1541,1125,0.607,0.730,1390,0,1390,1062,975,0.701,0.918,5522,0,5522,3618,2810,0.509,0.777
459.99,2279,0,2279,1048,764,0.335,0.729,1853,0,1853,1541,1213,0.655,0.787,1390,0,1390,1062,992,0.714,0.934,5522,0,5522,3651,2969,0.538,0.813
465.12,2279,0,2279,1200,774,0.340,0.645,1853,0,1853,1541,1234,0.666,0.801,1390,0,1390,1062,993,0.714,0.935,5522,0,5522,3803,3001,0.543,0.789
470.25,2279,0,2279,857,659,0.289,0.769,1853,0,1853,1541,1337,0.722,0.868,1390,0,1390,1062,1006,0.724,0.947,5522,0,5522,3460,3002,0.544,0.868
474.81,2279,0,2279,1284,653,0.287,0.509,1853,0,1853,1541,1181,0.637,0.766,1390,0,1390,1062,945,0.680,0.890,5522,0,5522,3887,2779,0.503,0.715
479.94,2279,0,2279,1236,721,0.316,0.583,1853,0,1853,1541,1062,0.573,0.689,1390,0,1390,1062,914,0.658,0.861,5522,0,5522,3839,2697,0.488,0.703
485.07,2279,0,2279,946,651,0.286,0.688,1853,0,1853,1541,1297,0.700,0.842,1390,0,1390,1062,914,0.658,0.861,5522,0,5522,3549,2862,0.518,0.806
490.20,2279,0,2279,972,697,0.306,0.717,1853,0,1853,1541,1288,0.695,0.836,1390,0,1390,1062,953,0.686,0.897,5522,0,5522,3575,2938,0.532,0.822
494.76,2279,0,2279,1243,714,0.313,0.574,1853,0,1853,1541,1220,0.658,0.792,1390,0,1390,1062,960,0.691,0.904,5522,0,5522,3846,2894,0.524,0.752
499.89,2279,0,2279,1171,656,0.288,0.560,1853,0,1853,1541,1177,0.635,0.764,1390,0,1390,1062,928,0.668,0.874,5522,0,5522,3774,2761,0.500,0.732
505.02,2279,0,2279,1253,600,0.263,0.479,1853,0,1853,1541,1077,0.581,0.699,1390,0,1390,1062,866,0.623,0.815,5522,0,5522,3856,2543,0.461,0.659
510.15,2279,0,2279,994,687,0.301,0.691,1853,0,1853,1541,1044,0.563,0.677,1390,0,1390,1062,840,0.604,0.791,5522,0,5522,3597,2571,0.466,0.715
515.28,2279,0,2279,933,374,0.164,0.401,1853,0,1853,1541,1058,0.571,0.687,1390,0,1390,1062,837,0.602,0.788,5522,0,5522,3536,2269,0.411,0.642
519.84,2279,0,2279,1232,454,0.199,0.369,1853,0,1853,1373,1019,0.550,0.742,1390,0,1390,1062,816,0.587,0.768,5522,0,5522,3667,2289,0.415,0.624
524.97,2279,0,2279,1315,768,0.337,0.584,1853,0,1853,1541,1002,0.541,0.650,1390,0,1390,1062,794,0.571,0.748,5522,0,5522,3918,2564,0.464,0.654
530.10,2279,0,2279,1022,710,0.312,0.695,1853,0,1853,1541,1128,0.609,0.732,1390,0,1390,1062,761,0.547,0.717,5522,0,5522,3625,2599,0.471,0.717
535.23,2279,0,2279,580,455,0.200,0.784,1853,0,1853,1541,1163,0.628,0.755,1390,0,1390,1062,721,0.519,0.679,5522,0,5522,3183,2339,0.424,0.735
539.79,2279,0,2279,976,417,0.183,0.427,1853,0,1853,1541,1093,0.590,0.709,1390,0,1390,1062,705,0.507,0.664,5522,0,5522,3579,2215,0.401,0.619
544.92,2279,0,2279,1315,671,0.294,0.510,1853,0,1853,1541,971,0.524,0.630,1390,0,1390,1062,708,0.509,0.667,5522,0,5522,3918,2350,0.426,0.600
550.05,2279,0,2279,1205,645,0.283,0.535,1853,0,1853,1541,939,0.507,0.609,1390,0,1390,1062,679,0.488,0.639,5522,0,5522,3808,2263,0.410,0.594
555.18,2279,0,2279,657,502,0.220,0.764,1853,0,1853,1541,1048,0.566,0.680,1390,0,1390,1062,677,0.487,0.637,5522,0,5522,3260,2227,0.403,0.683
559.74,2279,0,2279,710,410,0.180,0.577,1853,0,1853,1541,1010,0.545,0.655,1390,0,1390,1062,663,0.477,0.624,5522,0,5522,3313,2083,0.377,0.629
564.87,2279,0,2279,1306,533,0.234,0.408,1853,0,1853,1541,859,0.464,0.557,1390,0,1390,1062,641,0.461,0.604,5522,0,5522,3909,2033,0.368,0.520
570.00,2279,0,2279,1246,735,0.323,0.590,1853,0,1853,1541,897,0.484,0.582,1390,0,1390,1062,622,0.447,0.586,5522,0,5522,3849,2254,0.408,0.586
575.13,2279,0,2279,998,636,0.279,0.637,1853,0,1853,1541,981,0.529,0.637,1390,0,1390,1062,606,0.436,0.571,5522,0,5522,3601,2223,0.403,0.617
580.26,2279,0,2279,845,373,0.164,0.441,1853,0,1853,1541,938,0.506,0.609,1390,0,1390,1062,596,0.429,0.561,5522,0,5522,3448,1907,0.345,0.553
584.82,2279,0,2279,1297,81,0.036,0.062,1853,0,1853,1198,584,0.315,0.487,1390,0,1390,1062,575,0.414,0.541,5522,0,5522,3557,1240,0.225,0.349
