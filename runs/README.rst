Runs
====

Each row is one run of the layout flow that decided something. Slack is at the slow corner for
setup and at the fast corner for hold, in ps, on placement estimates up to the clock stage, on
global routes at the route stage and on extracted wires after detailed routing. Overflow counts
global-route edges with more wires than tracks. Area is standard-cell area, fillers left out.
The records hold the failing paths, the diagnosis and the figures before and after. A dot
marks a figure that the run did not keep.

=====  ===========  ===================  ========  =========  ======  ========  ======  ==========  ===========================
run    level        stage reached        WNS       TNS        hold    overflow  DRC     area (um2)  record
=====  ===========  ===================  ========  =========  ======  ========  ======  ==========  ===========================
1      grid_tile    clock                +4.0      0          +6.5    .         .       16,434      `tile_scan_hold.rst`_
2      grid_tile    clock                +17.6     0          +10.2   .         .       15,585      `tile_scan_hold.rst`_
3      grid_tile    final                +16.0     0          +13.2   0         0       16,126      `tile_signoff_timing.rst`_
4      grid_tile    final                +18.2     0          +10.6   0         0       16,168      `tile_signoff_timing.rst`_
5      grid_filter  clock                -54.5     -19,159    +10.5   .         .       .           `top_clock_tree.rst`_
6      grid_filter  clock                -41.6     -1,737     +10.8   .         .       .           `top_clock_tree.rst`_
7      grid_filter  route                -40.3     -1,359     +12.4   2         3,707   .           `top_route.rst`_
8      grid_filter  route (gate)         -80.3     -24,714    +4.4    2         .       .           `top_route.rst`_
9      grid_filter  route                -74.0     -16,919    +12.4   .         1,698   .           `top_route.rst`_
10     grid_filter  final                -42.3     -4,020     +13.9   0         2,020   7,881       `top_route.rst`_
11     grid_filter  final                -27.4     -556       +11.6   .         20,652  .           `top_route.rst`_
12     grid_filter  final                -31.4     -2,093     +11.5   .         23,425  .           `top_route.rst`_
13     grid_filter  final                -27.4     -816       +11.6   0         2,064   7,582       `top_route.rst`_
14     grid_tile    sign-off (whole)     +23.7     0          +10.4   0         0       15,969      `tile_signoff_1.rst`_
15     grid_tile    sign-off (whole)     +24.0     0          +7.9    0         0       16,011      `tile_signoff_2.rst`_
16     grid_filter  sign-off (whole)     -78.6     .          -82.7   0         2,171   .           `top_signoff_1.rst`_
17     grid_filter  final                -28.8     -560       +13.7   0         2,020   7,685       `top_route.rst`_
18     grid_filter  final                -26.5     -428       +12.6   0         2,284   7,687       `top_route.rst`_
19     grid_tile    final                +11.2     0          +13.4   0         0       16,016      `outline.rst`_
20     grid_tile    sign-off (whole)     +20.2     0          +13.3   0         0       15,866      `outline.rst`_
21     grid_filter  final                -14.0     -864       +5.3    1         27,167  .           `outline.rst`_
22     grid_filter  final                +7.5      0          -0.5    .         4       .           `outline.rst`_
23     grid_tile    sign-off (whole)     +20.2     0          +13.3   0         0       15,866      `outline.rst`_
24     grid_filter  sign-off (no drc)    +3.9      .          -35.9   .         4       7,579       `outline.rst`_
25     grid_filter  final                -5.0      -13        +3.9    0         4, 0    .           `top_timing.rst`_ (T1)
26     grid_filter  route (global)       -20.0     -1,014     +12.6   GRT-0116  .       .           `top_timing.rst`_ (T2)
27     grid_filter  final                -13.9     -89        +4.5    1         109, 0  .           `top_timing.rst`_ (T3)
28     grid_filter  final                -27.1     -1,175     +10.9   0         0       .           `top_timing.rst`_ (T4)
29     grid_filter  final                -12.8     -80        +7.4    1         9, 0    7,579       `top_timing.rst`_ (T5)
30     grid_filter  final                -3.1      -4         -0.4    0         18, 0   7,552       `top_timing.rst`_ (T6)
31     grid_filter  final                -14.7     -92        +7.3    1         6, 0    7,580       `top_timing.rst`_ (T7)
32     grid_filter  sign-off (ir)        .         .          .       .         4       .           `top_power.rst`_ (P0)
33     grid_filter  sign-off (ir)        .         .          .       .         4       .           `top_power.rst`_ (P1)
34     grid_filter  route                -19.8     .          .       .         156     .           `top_power.rst`_ (P2)
35     grid_tile    B0 ECO               +11.2     0          +13.4   .         0       .           `b0.rst`_ (B1)
36     grid_filter  B0 ECO               -5.6      .          -2.5    .         0       .           `b0.rst`_ (B2)
37     grid_tile    sign-off (B0, part)  .         .          .       .         0       .           `b0.rst`_ (B3)
38     grid_tile    final                +11.2     0          +13.4   0         0       16,016      `signoff_release.rst`_
39     grid_filter  final                -14.7     -92        +3.1    1         6, 0    7,580       `signoff_release.rst`_
40     grid_tile    sign-off (whole)     +20.2     0          +13.3   0         0       15,866      `signoff_release.rst`_
41     grid_filter  sign-off (whole)     +1.5      .          +4.2    0         0       7,479       `signoff_release.rst`_
42     grid_filter  own IR check         .         .          .       .         .       .           `top_ir_pins.rst`_ (I1)
43     grid_filter  own IR check         .         .          .       .         .       .           `top_ir_pins.rst`_ (I2)
44     grid_filter  own IR check         .         .          .       .         .       .           `top_ir_pins.rst`_ (I3)
45     grid_filter  own IR check         .         .          .       .         .       .           `top_ir_pins.rst`_ (I4)
46     grid_filter  own IR check         .         .          .       .         .       .           `top_ir_pins.rst`_ (I5)
47     grid_filter  own IR check         .         .          .       .         .       .           `top_ir_pins.rst`_ (I6)
48     grid_filter  own IR check         .         .          .       .         .       .           `top_ir_pins.rst`_ (I7)
49     grid_tile    B0 ECO               +11.2     0          +13.4   .         0       .           `b0.rst`_ (B4)
50     grid_filter  B0 ECO               -75.8     .          .       .         0       .           `b0.rst`_ (B5)
51     grid_filter  B0 ECO               .         .          .       .         0       .           `b0.rst`_ (B6)
52     grid_filter  B0 ECO               -14.8     .          +3.1    .         0       .           `b0.rst`_ (B7)
53     grid_filter  sign-off (B0, part)  .         .          .       .         .       .           `bench_b0.rst`_ (B8)
54     grid_tile    sign-off (B0, part)  .         .          .       .         .       .           `bench_b0.rst`_ (B9)
55     grid_tile    sign-off (B0)        +20.2     0          +13.3   0         0       15,866      `signoff_release.rst`_
56     grid_filter  sign-off (B0)        +1.4      .          +4.2    0         0       7,479       `signoff_release.rst`_
57     grid_filter  final                -0.8      -1         +3.1    1         6, 0    7,583       `top_timing.rst`_ (T8)
58     grid_filter  final                -2.8      -13        .       .         .       .           `top_timing.rst`_ (T9)
59     grid_filter  final                -0.8      -1         +3.1    1         6, 0    7,583       `top_timing.rst`_ (T10)
60     grid_filter  floorplan (grid)     .         .          .       .         .       .           `top_ir_pins.rst`_ (F1)
61     grid_filter  floorplan (grid)     .         .          .       .         .       .           `top_ir_pins.rst`_ (F2)
62     grid_filter  floorplan (grid)     .         .          .       .         .       .           `top_ir_pins.rst`_ (F3)
63     grid_filter  floorplan (grid)     .         .          .       .         .       .           `top_ir_pins.rst`_ (F4)
64     grid_filter  final                -4.2      -19        +9.2    .         0       .           `top_ir_pins.rst`_ (F5)
65     both         final                -4.1      -50        +9.5    .         0       .           `signoff_release.rst`_
66     grid_filter  final                -29.6     -878       +5.7    .         0       .           `top_timing.rst`_ (T11)
67     grid_filter  final                -0.6      -1         +10.5   .         0       .           `top_timing.rst`_ (T12)
68     grid_filter  final                -0.5      -1         +10.6   .         0       .           `top_timing.rst`_ (T13)
69     grid_filter  final                +1.9      0          +3.2    .         0       .           `top_timing.rst`_ (T14)
70     grid_filter  final                +1.9      0          +3.2    .         0       .           `top_timing.rst`_ (T15)
71     grid_filter  B0 ECO               -4.1      -52        +9.5    .         0       .           `b0.rst`_ (B10)
72     grid_filter  B0 ECO               -3.4      -36        +9.5    .         0       .           `b0.rst`_ (B11)
73     grid_filter  B0 ECO               -4.1      -51        +9.5    .         0       .           `b0.rst`_ (B12)
74     grid_filter  B0 ECO               -4.1      -52        +9.5    .         0       .           `b0.rst`_ (B13)
75     grid_filter  B0 ECO               +1.9      0          +3.2    .         0       .           `b0.rst`_ (B14)
76     both         final (A0, B0)       -4.1      -50        +9.5    .         0       .           `signoff_release.rst`_
77     grid_tile    sign-off (whole)     +20.2     0          +13.3   0         0       15,866      `signoff_release.rst`_
78     grid_filter  sign-off (whole)     +4.0      .          +6.0    0         0       7,453       `signoff_release.rst`_
79     grid_tile    sign-off (B0)        +20.2     0          +13.3   0         0       15,866      `signoff_release.rst`_
80     grid_filter  sign-off (B0)        +3.8      .          +6.2    0         0       7,453       `signoff_release.rst`_
81     grid_filter  own IR check         .         .          .       .         .       .           `top_ir_pins.rst`_ (I8)
82     grid_filter  own IR check         .         .          .       .         .       .           `top_ir_pins.rst`_ (I9)
83     grid_filter  own IR check         .         .          .       .         .       .           `top_ir_pins.rst`_ (I10)
84     both         final (A0, B0)       +1.9      0          +3.2    .         0       .           `signoff_1_1.rst`_
85     grid_tile    sign-off (whole)     +20.2     0          +13.3   0         0       15,866      `signoff_1_1.rst`_
86     grid_filter  sign-off (whole)     +7.2      .          +6.2    0         0       7,461       `signoff_1_1.rst`_
87     grid_tile    sign-off (B0)        +20.2     0          +13.3   0         0       15,866      `signoff_1_1.rst`_
88     grid_filter  sign-off (B0)        +7.1      .          +6.0    0         0       7,461       `signoff_1_1.rst`_
89     grid_filter  own IR check         .         .          .       .         .       .           `top_ir_pins.rst`_ (I11)
90     grid_filter  own IR check (B0)    .         .          .       .         .       .           `top_ir_pins.rst`_ (I12)
91     both         CI (fresh clone)     .         .          .       .         .       .           README, Building and testing
92     grid_filter  power and IR only    .         .          .       .         .       .           `top_power.rst`_
93     grid_filter  power and IR only    .         .          .       .         .       .           `top_power.rst`_
94     both         CI (fresh clone)     .         .          .       .         .       .           README, Building and testing
95     both         final (A0, B0)       +1.9      0          +3.2    .         0       .           `signoff_1_2.rst`_
96     grid_tile    sign-off (whole)     +20.2     0          +13.3   0         0       15,866      `signoff_1_2.rst`_
97     grid_filter  sign-off (whole)     +7.2      .          +6.2    0         0       7,461       `signoff_1_2.rst`_
98     grid_tile    sign-off (B0)        +20.2     0          +13.3   0         0       15,866      `signoff_1_2.rst`_
99     grid_filter  sign-off (B0)        +7.1      .          +6.0    0         0       7,461       `signoff_1_2.rst`_
100    grid_filter  grid trial (G0)      .         .          .       .         .       .           `top_grid.rst`_
101    grid_filter  grid trial (G1)      .         .          .       .         .       .           `top_grid.rst`_
102    grid_filter  grid trial (G2)      .         .          .       .         .       .           `top_grid.rst`_
103    grid_filter  grid trial (G3)      .         .          .       .         .       .           `top_grid.rst`_
104    grid_filter  grid trial (G4)      .         .          .       .         .       .           `top_grid.rst`_
105    grid_filter  grid trial (G5)      .         .          .       .         .       .           `top_grid.rst`_
106    grid_filter  grid trial (G6)      .         .          .       .         .       .           `top_grid.rst`_
107    grid_filter  grid trial (G7)      .         .          .       .         .       .           `top_grid.rst`_
108    grid_filter  grid trial (G8)      .         .          .       .         .       .           `top_grid.rst`_
109    grid_filter  final                +1.9      0          +3.2    0         0       .           `top_grid.rst`_
110    grid_filter  final                -23.1     -338       +5.9    0         0       .           `top_grid.rst`_
111    grid_filter  final                -9.8      -114       -6.4    0         0       .           `top_grid.rst`_
112    grid_filter  final                -0.2      -0.2       -3.4    0         0       .           `top_grid.rst`_
113    grid_filter  final                -4.8      -7.9       -3.4    0         0       .           `top_grid.rst`_
114    grid_tile    sign-off (whole)     +20.2     .          +13.3   0         0       15,866      `top_grid.rst`_
115    grid_filter  sign-off (whole)     -0.4      .          .       0         0       .           `top_grid.rst`_
116    grid_filter  final                +5.4      0          +1.2    0         0       .           `top_grid.rst`_
117    grid_tile    sign-off (whole)     +20.2     .          +13.3   0         0       15,866      `top_grid.rst`_
118    grid_filter  final                -26.4     -43        +5.2    0         0       .           `top_grid.rst`_
119    grid_filter  final                -17.3     -64        +5.1    0         0       .           `top_grid.rst`_
120    grid_filter  final                +1.3      0          +6.3    0         0       .           `top_grid.rst`_
121    grid_filter  sign-off (whole)     +7.4      .          +2.9    0         0       7,922       `top_grid.rst`_
122    grid_filter  flat timing (own)    -2.3      -2.3       +3.0    .         .       .           `top_grid.rst`_
123    grid_filter  final                +1.4      0          +6.4    0         0       .           `top_grid.rst`_
124    both         CI (fresh clone)     .         .          .       .         .       .           README, Building and testing
125    both         final (A0, B0)       +1.4      0          +6.4    0         0       .           `signoff_1_3.rst`_
126    grid_tile    sign-off (whole)     +20.2     0          +13.3   0         0       15,866      `signoff_1_3.rst`_
127    grid_filter  sign-off (whole)     +6.1      .          +1.8    0         0       7,921       `signoff_1_3.rst`_
128    grid_tile    sign-off (B0)        +20.2     0          +13.3   0         0       15,866      `signoff_1_3.rst`_
129    grid_filter  sign-off (B0)        +6.0      .          +3.0    0         0       7,921       `signoff_1_3.rst`_
130    grid_filter  final                +1.4      0          +6.4    .         0       8,022       `top_area.rst`_
131    grid_filter  final                +5.1      0          +6.2    .         0       7,369       `top_area.rst`_
132    grid_filter  sign-off (partial)   +9.7      .          -0.1    .         .       .           `top_area.rst`_
133    grid_filter  final                +5.7      0          +9.1    .         0       .           `top_area.rst`_
134    grid_filter  final                +5.1      0          +6.2    .         0       7,371       `top_area.rst`_
135    grid_filter  sign-off (slack)     +9.7      .          +3.8    .         .       .           `top_area.rst`_
136    grid_filter  flat timing (own)    +9.2      0          +3.5    .         .       .           `top_area.rst`_
137    grid_filter  final (1.3 again)    +1.4      0          +6.4    .         .       8,022       `top_area.rst`_
138    grid_filter  sign-off (whole)     +9.7      .          +3.8    0         0       7,270       `top_area.rst`_
139    grid_filter  sign-off (partial)   +9.7      .          +0.2    .         .       7,369       `top_area.rst`_
140    grid_filter  final                +4.4      0          +6.2    .         0       7,369       `top_area.rst`_
141    grid_filter  sign-off (partial)   +4.8      .          +3.8    .         .       .           `top_area.rst`_
142    grid_filter  flat timing (own)    +4.5      0          +3.8    .         .       .           `top_area.rst`_
143    both         final (A0, B0)       +4.4      0          +6.2    .         0       .           `signoff_1_4.rst`_
144    grid_tile    sign-off (whole)     +20.2     0          +13.3   0         0       15,866      `signoff_1_4.rst`_
145    grid_filter  sign-off (whole)     +4.8      .          +3.8    0         0       7,268       `signoff_1_4.rst`_
146    grid_tile    sign-off (B0)        +20.2     0          +13.3   0         0       15,866      `signoff_1_4.rst`_
147    grid_filter  sign-off (B0)        -139.8    .          +3.8    0         0       7,268       `signoff_1_4.rst`_
148    both         CI (fresh clone)     .         .          .       .         .       .           `signoff_1_4.rst`_
149    both         views                .         .          .       .         .       .           `signoff_1_4.rst`_
150    grid_tile    B0 patch             +247.6    .          +50.4   .         0       .           `b0.rst`_
151    grid_filter  B0 patch             +199.4    .          +52.0   .         0       .           `b0.rst`_
152    both         B0 patch             +192.5    .          +52.0   .         .       .           `b0.rst`_
153    grid_filter  sign-off (B0 slack)  -4.1      .          +3.8    .         .       .           `b0.rst`_
154    both         B0 patch             +192.9    .          +52.6   .         0       .           `b0.rst`_
155    grid_filter  sign-off (B0 slack)  +7.0      .          +3.8    .         .       .           `b0.rst`_
156    grid_tile    sign-off (B0, part)  +20.1     .          +13.3   .         0       .           `b0.rst`_
157    both         CI (fresh clone)     .         .          .       .         .       .           `signoff_1_4.rst`_
158    both         final (A0, B0)       +4.4      0          +6.2    .         0       .           `signoff_1_4.rst`_
159    grid_tile    sign-off (whole)     +20.2     0          +13.3   0         0       15,866      `signoff_1_4.rst`_
160    grid_filter  sign-off (whole)     +4.8      .          +3.8    0         0       7,268       `signoff_1_4.rst`_
161    grid_tile    sign-off (B0)        +20.1     0          +13.3   0         0       15,866      `signoff_1_4.rst`_
162    grid_filter  sign-off (B0)        +7.0      .          +3.8    0         0       7,268       `signoff_1_4.rst`_
163    both         views                .         .          .       .         .       .           `signoff_1_4.rst`_
164    both         B0 leaf delays       .         .          .       .         .       .           `b0.rst`_
165    grid_filter  bench (RTL)          .         .          .       .         .       .           `front_throughput.rst`_
166    grid_filter  bench, queue depth   .         .          .       .         .       .           `front_throughput.rst`_
167    grid_tile    final (rebuilt 1.4)  +11.2     0          +13.4   0         0       16,016      `tile_area.rst`_
168    grid_tile    final                .         .          .       .         .       15,976      `tile_area.rst`_
169    grid_tile    final                .         .          .       .         .       16,030      `tile_area.rst`_
170    grid_tile    final                .         .          .       .         .       16,030      `tile_area.rst`_
171    grid_tile    final                .         .          .       .         .       16,030      `tile_area.rst`_
172    grid_tile    final                +17.1     0          +6.3    .         .       16,030      `tile_area.rst`_
173    grid_tile    final                +16.7     0          +6.0    .         .       15,925      `tile_area.rst`_
174    grid_tile    final                +17.7     0          +3.8    .         .       15,958      `tile_area.rst`_
175    grid_tile    final                +15.3     0          +5.7    .         .       15,941      `tile_area.rst`_
176    grid_tile    route (failed)       .         .          .       .         .       .           `tile_area.rst`_
177    grid_tile    final                +15.9     0          +0.9    .         .       16,063      `tile_area.rst`_
178    grid_tile    final                +17.4     0          +4.7    .         .       15,991      `tile_area.rst`_
179    grid_tile    final                +13.3     0          +13.3   .         .       15,966      `tile_area.rst`_
180    grid_tile    final                +12.2     0          +8.9    .         .       15,997      `tile_area.rst`_
181    grid_tile    final                +16.3     0          +6.0    .         .       15,929      `tile_area.rst`_
182    grid_tile    final                +16.4     0          +13.4   .         .       15,945      `tile_area.rst`_
183    grid_tile    final                +15.4     0          +10.9   .         .       15,924      `tile_area.rst`_
184    grid_tile    final                +15.0     0          +13.7   .         .       15,941      `tile_area.rst`_
185    grid_tile    final                +17.9     0          +4.9    .         .       15,874      `tile_area.rst`_
186    grid_tile    final                +12.9     0          +4.8    .         .       15,835      `tile_area.rst`_
187    grid_tile    final                +17.3     0          +13.2   .         .       15,895      `tile_area.rst`_
188    grid_tile    sign-off (partial)   +22.5     0          +13.0   .         .       15,895      `tile_area.rst`_
189    grid_tile    final                +17.3     0          +13.2   .         .       15,895      `tile_area.rst`_
190    grid_tile    final                +16.9     0          +13.2   0         0       15,895      `tile_area.rst`_
191    grid_filter  final                -6.5      -18        +6.3    .         .       7,873       `tile_area.rst`_
192    grid_tile    sign-off (whole)     +22.5     0          +13.0   0         0       15,745      `tile_area.rst`_
193    both         CI (fresh clone)     .         .          .       .         .       .           `signoff_1_5.rst`_
194    both         final (A0, B0)       +4.4      0          +6.2    .         0       .           `signoff_1_5.rst`_
195    grid_tile    sign-off (whole)     +20.2     0          +13.3   0         0       15,866      `signoff_1_5.rst`_
196    grid_filter  sign-off (whole)     +4.8      .          +3.8    0         0       7,268       `signoff_1_5.rst`_
197    grid_tile    sign-off (B0)        +20.1     0          +13.3   0         0       15,866      `signoff_1_5.rst`_
198    grid_filter  sign-off (B0)        +7.0      .          +3.8    0         0       7,268       `signoff_1_5.rst`_
199    both         views                .         .          .       .         .       .           `signoff_1_5.rst`_
200    grid_filter  bench (RTL)          .         .          .       .         .       .           `lane_queues.rst`_
201    grid_filter  final                +17.4     0          +6.4    .         0       .           `lane_queues.rst`_
202    grid_filter  B0 (first patch)     -107.5    -7,267     +6.4    .         .       .           `lane_queues.rst`_
203    both         B0                   +16.9     0          +6.4    .         .       .           `lane_queues.rst`_
204    grid_filter  sign-off (whole)     +20.9     .          +5.1    0         0       6,525       `lane_queues.rst`_
205    both         CI (fresh clone)     .         .          .       .         .       .           `signoff_1_6.rst`_
206    both         CI (fresh clone)     .         .          .       .         .       .           `signoff_1_6.rst`_
207    both         B0 leaf delay        .         .          .       .         .       .           `signoff_1_6.rst`_
208    both         final (A0, B0)       +17.4     0          +6.4    .         0       .           `signoff_1_6.rst`_
209    grid_tile    sign-off (whole)     +20.2     0          +13.3   0         0       15,866      `signoff_1_6.rst`_
210    grid_filter  sign-off (whole)     +20.9     .          +5.1    0         0       6,525       `signoff_1_6.rst`_
211    grid_tile    sign-off (B0)        +20.1     0          +13.3   0         0       15,866      `signoff_1_6.rst`_
212    grid_filter  sign-off (B0)        +20.5     .          +5.1    0         0       6,525       `signoff_1_6.rst`_
213    both         views                .         .          .       .         .       .           `signoff_1_6.rst`_
=====  ===========  ===================  ========  =========  ======  ========  ======  ==========  ===========================

Run 1 is the trial before this flow's clock stage: hold repair inserted 12,747 buffers on scan
links. Run 8 stopped before detailed routing because setup on global routes was beyond the stage's
limit. From run 7 on, the top's figures are on global routes after repair, because extraction
refuses a layout with shorts. Runs 17 and 18 were numbered 14 and 15 in earlier copies of this
table and its records, which gave those numbers twice. Runs 15 and 18 were the current databases
before the outline was derived again at freeze. From run 19 on, both levels stand at the outline of
the specification's Outline at RTL freeze. Runs 25 to 37 were named T1 to T7, P0 to P2 and B1 to B3
in their records, which give those names beside the numbers. For runs 25 to 31 the DRC column gives
the markers of the first detailed route and after the rerouting step. Runs 32 and 33 are the IR
check alone on the run 22 database (7.46% and 6.87% on VDD), and run 34 changed the top's grid,
with slack after repair on global routes and the markers of its detailed route. Runs 35 and 36 are
the B0 ECOs on the databases of runs 19 and 22. Runs 38 and 39 rebuilt both levels from committed
files on a new machine and repeat runs 19 and 31 figure for figure. Runs 42 to 48 are the own drop
check of the top (I1 to I7), runs 49 to 54 the B0 ECOs and function checks on the layouts of runs
38 and 39 (B4 to B9), and runs 57 to 59 the ECO stage's setup repair on extracted wires (T8 to
T10), and runs 60 to 64 the supply grid over the candidate FIFOs (F1 to F5). Run 65 builds both
levels with the three flow changes that follow release 1.0 (ECO setup repair, FIFO grid, chain
length report); its figures are the top's. Runs 66 to 70 are the useful skew at the crossbar's
queue heads in the top's ECO stage (T11 to T15). Runs 71 to 75 are the B0 top's rerouted nets (B10
to B14). B11, B12 and B14 route the touched nets with every other wire held, and B14 does so on the
A0 top of run 70. Runs 76 to 80 are ``make signoff`` at the release commit 771845e, from a fresh
clone: both revisions built to GDS, then the four whole sign-off runs. Runs 81 to 83 are the own
drop check on the release layout under three bump plans (I8 to I10). Runs 84 to 88 are ``make
signoff`` at release 1.1, commit 905a8c6, from a fresh clone; the figures of run 84 are the top's
flow figures of run 70, whose DEFs it repeats. Runs 89 and 90 are the own drop check on the power
maps of runs 86 and 88. Run 91 is ``make ci`` from a fresh clone of commit 18c5564 with an empty
HOME: 17 passed, 0 failed, 0 pending in 34 minutes, with at most 4.1 GB in the clone and its build
folder. Runs 92 and 93 are the sign-off power and IR checks alone on the build of release 1.1,
which found the partition's GDS merged again with a new checksum. Run 94 is ``make ci`` from a
fresh clone of commit 9cb7ef3, with the function checks side by side and the layout checks in two
lanes: 17 passed, 0 failed, 0 pending in 32 minutes beside ``make signoff``, with at most 3.8 GB.
Runs 95 to 99 are ``make signoff`` at release 1.2, commit 9cb7ef3, from a fresh clone; its DEFs and
every sign-off figure equal release 1.1's. The figures of run 39 are the final stage's, those of
run 31 the ECO stage's. Runs 100 to 108 are grid trials on the floorplan (G0 to G8), whose figures
stand in record top_grid. Run 109 rebuilt commit 78eb905 on a new machine. Runs 110 to 123 lay out
the top on the new grid: 110 to 113 and 116 on the netlist of release 1.2, 118 to 123 on the
netlist with the status refresh fix. For runs 111 to 113 the hold column is the final stage's,
whose reference pin for the port budgets differs from the ECO stage's. Run 114 ran a draft of the
bench and failed its gate-level runs; run 117 repeats it on the committed bench and passes. Run 115
failed its drop check on the feed points of the old grid and its levels check on run 114. Run 124
is ``make ci`` from a fresh clone of commit 0aaf7db with an empty HOME: 17 passed, 0 failed, 0
pending in 10.5 minutes. Runs 125 to 129 are ``make signoff`` at release 1.3, commit 0aaf7db, from
a fresh clone; the figures of run 125 are the top's flow figures, equal to run 123's. Runs 150 to
156 change the B0 patch's leaf choice and mapping after the top's B0 failed at release 1.4 (run
147); in their "B0 patch" rows the slack and hold are the changed registers' worst (``make
LEVEL-b0-timing``), not the level's, and the top's rows read the partition's B0 views of the same
run. Runs 157 to 163 are the release 1.4 run of commit deb1038 from a fresh clone (``make
signoff``, CI beside it, ``make views`` after it); run 158's figures are the top's flow figures,
equal to run 143's. Run 165 is the sign-off's bench check on the released RTL with the new
testbench, and run 166 the queue depth trials and ``make word-backlog``. Run 167 rebuilds release
1.4 and runs 168 to 190 are the partition's utilization trials, each judged on the layout tool's
final database, run 192 the whole sign-off of run 190's partition and run 191 the top built on its
views. Runs 193 to 199 are the release 1.5 run of commit eeb3e19 from a fresh clone
(``make signoff``, CI beside it, ``make views`` after it); run 194's figures are the top's flow
figures. Run 200 is the sign-off's bench check on the RTL of release 1.5 with the
testbench that adds the case paced, and run 201 the new crossbar's bench check, the paced lead
probes and the top's layout flow. Runs 202 and 203 are the top's B0 before and after the patch
counted a leaf's readers (203 gives the top's figures; the partition's B0 read +11.2 ps). Run 204
is the top's whole sign-off on those layouts in a folder of its own. Run 205 is ``make ci`` of
commit 498646b, which failed the four-state reset check, and run 206 that of the release commit.
Run 207 is ``make b0-leaf-delay`` on layouts equal to the release's. Runs 208 to 213 are the
release 1.6 run of commit daa6ee2 from a fresh clone (``make signoff``, ``make views`` after it);
run 208's figures are the top's flow figures.

.. _tile_scan_hold.rst: tile_scan_hold.rst
.. _tile_signoff_timing.rst: tile_signoff_timing.rst
.. _top_clock_tree.rst: top_clock_tree.rst
.. _top_route.rst: top_route.rst
.. _tile_signoff_1.rst: tile_signoff_1.rst
.. _tile_signoff_2.rst: tile_signoff_2.rst
.. _top_signoff_1.rst: top_signoff_1.rst
.. _outline.rst: outline.rst
.. _top_timing.rst: top_timing.rst
.. _top_power.rst: top_power.rst
.. _b0.rst: b0.rst
.. _signoff_release.rst: signoff_release.rst
.. _signoff_1_1.rst: signoff_1_1.rst
.. _signoff_1_2.rst: signoff_1_2.rst
.. _top_ir_pins.rst: top_ir_pins.rst
.. _bench_b0.rst: bench_b0.rst
.. _top_grid.rst: top_grid.rst
.. _signoff_1_3.rst: signoff_1_3.rst
.. _top_area.rst: top_area.rst
.. _signoff_1_4.rst: signoff_1_4.rst
.. _front_throughput.rst: front_throughput.rst
.. _tile_area.rst: tile_area.rst
.. _signoff_1_5.rst: signoff_1_5.rst
.. _lane_queues.rst: lane_queues.rst
.. _signoff_1_6.rst: signoff_1_6.rst
