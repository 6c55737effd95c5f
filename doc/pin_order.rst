.. Written by scripts/pin_order.tcl (make pin-order) from huila_tm/floorplan.odb. Do not edit.

Pin order of the north and south edges
======================================

The block is 744.660 um by 126.630 um. Positions are pin centres in um from the block's west edge, and the order counts along the edge from west to east. Every pin was checked against the pin plan of the floorplan: its edge, its layer, the partition it stands over, and at least two tracks to its neighbours.

North edge
----------

All 50 pins stand over ``u_flow`` (266.544 to 487.404 um) on M5.

=====  ========================  =====  ========
order  pin                       layer    x (um)
=====  ========================  =====  ========
1      ``arr_data[12]``          M5      372.252
2      ``arr_data[10]``          M5      372.348
3      ``arr_data[11]``          M5      372.444
4      ``arr_data[13]``          M5      372.540
5      ``arr_data[14]``          M5      372.636
6      ``arr_data[15]``          M5      372.732
7      ``arr_data[16]``          M5      372.828
8      ``arr_data[17]``          M5      372.924
9      ``arr_data[18]``          M5      373.020
10     ``arr_data[19]``          M5      373.116
11     ``arr_data[1]``           M5      373.212
12     ``arr_data[20]``          M5      373.308
13     ``arr_data[21]``          M5      373.404
14     ``arr_data[22]``          M5      373.500
15     ``arr_data[23]``          M5      373.596
16     ``arr_data[24]``          M5      373.692
17     ``arr_data[25]``          M5      373.788
18     ``arr_data[26]``          M5      373.884
19     ``arr_data[27]``          M5      373.980
20     ``arr_data[28]``          M5      374.076
21     ``arr_data[29]``          M5      374.172
22     ``arr_data[2]``           M5      374.268
23     ``arr_data[30]``          M5      374.364
24     ``arr_data[31]``          M5      374.460
25     ``arr_data[3]``           M5      374.556
26     ``arr_data[4]``           M5      374.652
27     ``arr_data[5]``           M5      374.748
28     ``arr_data[6]``           M5      374.844
29     ``arr_data[7]``           M5      374.940
30     ``arr_data[8]``           M5      375.036
31     ``arr_data[9]``           M5      375.132
32     ``arr_ready``             M5      375.228
33     ``arr_valid``             M5      375.324
34     ``rst_n``                 M5      375.420
35     ``vrd_color[0]``          M5      375.516
36     ``vrd_color[1]``          M5      375.612
37     ``vrd_drop``              M5      375.708
38     ``vrd_flow[0]``           M5      375.804
39     ``vrd_flow[1]``           M5      375.900
40     ``vrd_flow[2]``           M5      375.996
41     ``vrd_flow[3]``           M5      376.092
42     ``vrd_flow[4]``           M5      376.188
43     ``vrd_flow[5]``           M5      376.284
44     ``vrd_flow[6]``           M5      376.380
45     ``vrd_flow[7]``           M5      376.476
46     ``vrd_flow[8]``           M5      376.572
47     ``vrd_flow[9]``           M5      376.668
48     ``vrd_valid``             M5      376.764
49     ``arr_data[0]``           M5      376.860
50     ``clk``                   M5      487.356
=====  ========================  =====  ========

South edge
----------

Port 0
~~~~~~

The 56 pins of port 0 stand under ``u_queue0`` (9.936 to 128.520 um) on M5.

=====  ========================  =====  ========
order  pin                       layer    x (um)
=====  ========================  =====  ========
1      ``dep0_ready``            M5       48.348
2      ``dep0_flow[0]``          M5       49.116
3      ``dep0_flow[1]``          M5       50.844
4      ``dep0_flow[2]``          M5       52.572
5      ``dep0_flow[3]``          M5       54.300
6      ``dep0_flow[4]``          M5       56.124
7      ``dep0_flow[5]``          M5       57.852
8      ``dep0_flow[6]``          M5       59.580
9      ``dep0_flow[7]``          M5       61.308
10     ``dep0_flow[8]``          M5       63.036
11     ``dep0_flow[9]``          M5       64.860
12     ``dep0_length[0]``        M5       66.588
13     ``dep0_length[1]``        M5       68.316
14     ``dep0_length[2]``        M5       70.044
15     ``dep0_length[3]``        M5       71.868
16     ``dep0_length[4]``        M5       73.596
17     ``dep0_length[5]``        M5       75.324
18     ``dep0_length[6]``        M5       77.052
19     ``dep0_length[7]``        M5       78.876
20     ``dep0_length[8]``        M5       80.604
21     ``dep0_length[9]``        M5       82.332
22     ``dep0_length[10]``       M5       84.060
23     ``dep0_length[11]``       M5       85.788
24     ``dep0_length[12]``       M5       87.612
25     ``dep0_length[13]``       M5       89.340
26     ``dep0_length[14]``       M5       91.068
27     ``dep0_length[15]``       M5       92.796
28     ``dep0_valid``            M5      125.820
29     ``hl0_valid``             M5      125.916
30     ``hl0_ready``             M5      126.012
31     ``hl0_length[9]``         M5      126.108
32     ``hl0_length[8]``         M5      126.204
33     ``hl0_length[7]``         M5      126.300
34     ``hl0_length[6]``         M5      126.396
35     ``hl0_length[5]``         M5      126.492
36     ``hl0_length[4]``         M5      126.588
37     ``hl0_length[3]``         M5      126.684
38     ``hl0_length[2]``         M5      126.780
39     ``hl0_length[1]``         M5      126.876
40     ``hl0_length[15]``        M5      126.972
41     ``hl0_length[14]``        M5      127.068
42     ``hl0_length[13]``        M5      127.164
43     ``hl0_length[12]``        M5      127.260
44     ``hl0_length[11]``        M5      127.356
45     ``hl0_length[10]``        M5      127.452
46     ``hl0_length[0]``         M5      127.548
47     ``hl0_flow[9]``           M5      127.644
48     ``hl0_flow[8]``           M5      127.740
49     ``hl0_flow[7]``           M5      127.836
50     ``hl0_flow[6]``           M5      127.932
51     ``hl0_flow[5]``           M5      128.028
52     ``hl0_flow[4]``           M5      128.124
53     ``hl0_flow[3]``           M5      128.220
54     ``hl0_flow[2]``           M5      128.316
55     ``hl0_flow[1]``           M5      128.412
56     ``hl0_flow[0]``           M5      128.508
=====  ========================  =====  ========

Port 1
~~~~~~

The 56 pins of port 1 stand under ``u_queue1`` (138.240 to 256.824 um) on M5.

=====  ========================  =====  ========
order  pin                       layer    x (um)
=====  ========================  =====  ========
57     ``dep1_ready``            M5      176.700
58     ``dep1_flow[0]``          M5      177.372
59     ``dep1_flow[1]``          M5      179.100
60     ``dep1_flow[2]``          M5      180.924
61     ``dep1_flow[3]``          M5      182.652
62     ``dep1_flow[4]``          M5      184.380
63     ``dep1_flow[5]``          M5      186.108
64     ``dep1_flow[6]``          M5      187.836
65     ``dep1_flow[7]``          M5      189.660
66     ``dep1_flow[8]``          M5      191.388
67     ``dep1_flow[9]``          M5      193.116
68     ``dep1_length[0]``        M5      194.844
69     ``dep1_length[1]``        M5      196.668
70     ``dep1_length[2]``        M5      198.396
71     ``dep1_length[3]``        M5      200.124
72     ``dep1_length[4]``        M5      201.852
73     ``dep1_length[5]``        M5      203.676
74     ``dep1_length[6]``        M5      205.404
75     ``dep1_length[7]``        M5      207.132
76     ``dep1_length[8]``        M5      208.860
77     ``dep1_length[9]``        M5      210.588
78     ``dep1_length[10]``       M5      212.412
79     ``dep1_length[11]``       M5      214.140
80     ``dep1_length[12]``       M5      215.868
81     ``dep1_length[13]``       M5      217.596
82     ``dep1_length[14]``       M5      219.420
83     ``dep1_length[15]``       M5      221.148
84     ``dep1_valid``            M5      254.076
85     ``hl1_valid``             M5      254.172
86     ``hl1_ready``             M5      254.268
87     ``hl1_length[9]``         M5      254.364
88     ``hl1_length[8]``         M5      254.460
89     ``hl1_length[7]``         M5      254.556
90     ``hl1_length[6]``         M5      254.652
91     ``hl1_length[5]``         M5      254.748
92     ``hl1_length[4]``         M5      254.844
93     ``hl1_length[3]``         M5      254.940
94     ``hl1_length[2]``         M5      255.036
95     ``hl1_length[1]``         M5      255.132
96     ``hl1_length[15]``        M5      255.228
97     ``hl1_length[14]``        M5      255.324
98     ``hl1_length[13]``        M5      255.420
99     ``hl1_length[12]``        M5      255.516
100    ``hl1_length[11]``        M5      255.612
101    ``hl1_length[10]``        M5      255.708
102    ``hl1_length[0]``         M5      255.804
103    ``hl1_flow[9]``           M5      255.900
104    ``hl1_flow[8]``           M5      255.996
105    ``hl1_flow[7]``           M5      256.092
106    ``hl1_flow[6]``           M5      256.188
107    ``hl1_flow[5]``           M5      256.284
108    ``hl1_flow[4]``           M5      256.380
109    ``hl1_flow[3]``           M5      256.476
110    ``hl1_flow[2]``           M5      256.572
111    ``hl1_flow[1]``           M5      256.668
112    ``hl1_flow[0]``           M5      256.764
=====  ========================  =====  ========

Port 2
~~~~~~

The 56 pins of port 2 stand under ``u_queue2`` (497.232 to 615.816 um) on M5.

=====  ========================  =====  ========
order  pin                       layer    x (um)
=====  ========================  =====  ========
113    ``hl2_flow[1]``           M5      497.244
114    ``hl2_length[9]``         M5      497.340
115    ``hl2_length[1]``         M5      497.436
116    ``hl2_flow[7]``           M5      497.532
117    ``hl2_length[7]``         M5      497.628
118    ``hl2_length[0]``         M5      497.724
119    ``hl2_flow[5]``           M5      497.820
120    ``hl2_flow[4]``           M5      497.916
121    ``hl2_length[12]``        M5      498.012
122    ``hl2_flow[2]``           M5      498.108
123    ``hl2_valid``             M5      498.204
124    ``hl2_length[3]``         M5      498.300
125    ``hl2_length[8]``         M5      498.396
126    ``hl2_length[13]``        M5      498.492
127    ``hl2_flow[0]``           M5      498.588
128    ``hl2_length[10]``        M5      498.684
129    ``hl2_flow[6]``           M5      498.780
130    ``hl2_flow[9]``           M5      498.876
131    ``hl2_length[11]``        M5      498.972
132    ``hl2_length[14]``        M5      499.068
133    ``hl2_length[2]``         M5      499.164
134    ``hl2_length[5]``         M5      499.260
135    ``hl2_length[6]``         M5      499.356
136    ``hl2_flow[3]``           M5      499.452
137    ``hl2_flow[8]``           M5      499.548
138    ``hl2_length[4]``         M5      499.644
139    ``hl2_ready``             M5      499.740
140    ``hl2_length[15]``        M5      499.836
141    ``dep2_valid``            M5      499.932
142    ``dep2_ready``            M5      500.028
143    ``dep2_flow[0]``          M5      536.412
144    ``dep2_flow[1]``          M5      538.140
145    ``dep2_flow[2]``          M5      539.868
146    ``dep2_flow[3]``          M5      541.596
147    ``dep2_flow[4]``          M5      543.420
148    ``dep2_flow[5]``          M5      545.148
149    ``dep2_flow[6]``          M5      546.876
150    ``dep2_flow[7]``          M5      548.604
151    ``dep2_flow[8]``          M5      550.332
152    ``dep2_flow[9]``          M5      552.156
153    ``dep2_length[0]``        M5      553.884
154    ``dep2_length[1]``        M5      555.612
155    ``dep2_length[2]``        M5      557.340
156    ``dep2_length[3]``        M5      559.164
157    ``dep2_length[4]``        M5      560.892
158    ``dep2_length[5]``        M5      562.620
159    ``dep2_length[6]``        M5      564.348
160    ``dep2_length[7]``        M5      566.172
161    ``dep2_length[8]``        M5      567.900
162    ``dep2_length[9]``        M5      569.628
163    ``dep2_length[10]``       M5      571.356
164    ``dep2_length[11]``       M5      573.084
165    ``dep2_length[12]``       M5      574.908
166    ``dep2_length[13]``       M5      576.636
167    ``dep2_length[14]``       M5      578.364
168    ``dep2_length[15]``       M5      580.092
=====  ========================  =====  ========

Port 3
~~~~~~

The 56 pins of port 3 stand under ``u_queue3`` (625.536 to 744.120 um) on M5.

=====  ========================  =====  ========
order  pin                       layer    x (um)
=====  ========================  =====  ========
169    ``hl3_flow[1]``           M5      625.596
170    ``hl3_length[9]``         M5      625.692
171    ``hl3_length[1]``         M5      625.788
172    ``hl3_flow[7]``           M5      625.884
173    ``hl3_length[7]``         M5      625.980
174    ``hl3_length[0]``         M5      626.076
175    ``hl3_flow[5]``           M5      626.172
176    ``hl3_flow[4]``           M5      626.268
177    ``hl3_length[12]``        M5      626.364
178    ``hl3_flow[2]``           M5      626.460
179    ``hl3_valid``             M5      626.556
180    ``hl3_length[3]``         M5      626.652
181    ``hl3_length[8]``         M5      626.748
182    ``hl3_length[13]``        M5      626.844
183    ``hl3_flow[0]``           M5      626.940
184    ``hl3_length[10]``        M5      627.036
185    ``hl3_flow[6]``           M5      627.132
186    ``hl3_flow[9]``           M5      627.228
187    ``hl3_length[11]``        M5      627.324
188    ``hl3_length[14]``        M5      627.420
189    ``hl3_length[2]``         M5      627.516
190    ``hl3_length[5]``         M5      627.612
191    ``hl3_length[6]``         M5      627.708
192    ``hl3_flow[3]``           M5      627.804
193    ``hl3_flow[8]``           M5      627.900
194    ``hl3_length[4]``         M5      627.996
195    ``hl3_ready``             M5      628.092
196    ``hl3_length[15]``        M5      628.188
197    ``dep3_valid``            M5      628.284
198    ``dep3_ready``            M5      628.380
199    ``dep3_flow[0]``          M5      664.668
200    ``dep3_flow[1]``          M5      666.396
201    ``dep3_flow[2]``          M5      668.220
202    ``dep3_flow[3]``          M5      669.948
203    ``dep3_flow[4]``          M5      671.676
204    ``dep3_flow[5]``          M5      673.404
205    ``dep3_flow[6]``          M5      675.132
206    ``dep3_flow[7]``          M5      676.956
207    ``dep3_flow[8]``          M5      678.684
208    ``dep3_flow[9]``          M5      680.412
209    ``dep3_length[0]``        M5      682.140
210    ``dep3_length[1]``        M5      683.964
211    ``dep3_length[2]``        M5      685.692
212    ``dep3_length[3]``        M5      687.420
213    ``dep3_length[4]``        M5      689.148
214    ``dep3_length[5]``        M5      690.972
215    ``dep3_length[6]``        M5      692.700
216    ``dep3_length[7]``        M5      694.428
217    ``dep3_length[8]``        M5      696.156
218    ``dep3_length[9]``        M5      697.884
219    ``dep3_length[10]``       M5      699.708
220    ``dep3_length[11]``       M5      701.436
221    ``dep3_length[12]``       M5      703.164
222    ``dep3_length[13]``       M5      704.892
223    ``dep3_length[14]``       M5      706.716
224    ``dep3_length[15]``       M5      708.444
=====  ========================  =====  ========
