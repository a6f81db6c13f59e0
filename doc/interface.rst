Grid filter engine: interface
=============================

This is what the engine shows at its ports and registers. The functions
behind them (formats, orders, arithmetic) are in the specification.

Top ports (grid_filter)
-----------------------

===================  ====  =====  ==========================================
port                 dir   width  function
===================  ====  =====  ==========================================
clk_core             in    1      core clock, 1.2 GHz
pclk                 in    1      register block clock, 100 MHz, asynchronous
rst_core_n           in    1      core reset, active low, asynchronous input
rst_apb_n            in    1      register block reset, active low, asynchronous input
src_valid            in    1      source beat valid
src_data             in    256    source cell record
src_ready            out   1      source ready, port register
res_valid            out   1      result beat valid, port register
res_data             out   256    result cell record, port register
res_ready            in    1      result ready
evd_valid            in    1      evidence beat valid
evd_data             in    64     four cells of evidence
evd_ready            out   1      evidence ready, port register
apb_psel             in    1      APB select
apb_penable          in    1      APB enable
apb_pwrite           in    1      APB write
apb_paddr            in    12     APB byte address
apb_pwdata           in    32     APB write data
apb_prdata           out   32     APB read data, port register
apb_pready           out   1      APB ready, port register
apb_pslverr          out   1      APB error, port register
scan_en              in    1      scan shift enable
scan_mode            in    1      scan test mode
scan_in              in    16     scan chain inputs
scan_out             out   16     scan chain outputs
===================  ====  =====  ==========================================

The source, result and evidence ports are on ``clk_core``, the APB ports on
``pclk``. Every port is registered at the boundary: each output is driven by
a register, and each input reaches a register through at most the gating of
that register's load enable. The ready inputs (``res_ready``) and the valid
inputs (``src_valid``, ``evd_valid``) are such enables, because a transfer
must move the port register at the edge at which it happens.

Partition ports (grid_tile)
---------------------------

===================  ====  =====  ==========================================
port                 dir   width  function
===================  ====  =====  ==========================================
clk_core             in    1      core clock
rst_core_n           in    1      synchronous reset, active low
cand_valid           in    1      word valid
cand_data            in    64     candidate, prior-mass word or end-of-tile marker
cand_ready           out   1      word ready, port register
evd_valid            in    1      evidence beat valid
evd_data             in    64     evidence of four cells
evd_ready            out   1      evidence ready, port register
res_valid            out   1      record valid, port register
res_data             out   256    result record, port register
res_ready            in    1      record ready
sts_overflow         out   1      one-cycle pulse for each candidate dropped at binning
sts_tile_done        out   1      one-cycle pulse when the last record of a tile transfers
scan_en              in    1      scan shift enable
scan_mode            in    1      scan test mode
scan_in              in    8      scan chain inputs
scan_out             out   8      scan chain outputs
===================  ====  =====  ==========================================

Records leave in cell index order. The partition's evidence beats are the
top's evidence beats e with e mod 4 equal to the partition number, in order.
``cand_ready``, ``evd_ready`` and ``res_valid`` are low after every edge at
which ``rst_core_n`` is low, and the readies rise two edges after it is
sampled high. ``sts_tile_done`` is high for one cycle, the cycle after the
256th record of a tile transfers. The top counts super-tiles at its own result
port and leaves ``sts_tile_done`` unused.

Registers
---------

Addresses are byte addresses on ``apb_paddr``, one 32-bit register every
four bytes. ``apb_paddr[1:0]`` is ignored. Bits that the table does not name
read as zero, and writes to them are ignored.

=======  ================  ====  ============  ===============================
address  name              type  reset         fields
=======  ================  ====  ============  ===============================
0x000    ID                RO    0x47460001    engine identifier
0x004    NOISE             RW    0x00000404    [7:0] NOISE_X, [15:8] NOISE_Y
0x008    SURVIVAL          RW    0x000000F3    [7:0] SURVIVAL, Q0.8
0x00C    GATE              RW    0x00000040    [7:0] GATE, Q4.4
0x010    DECAY             RW    0x000000E6    [7:0] DECAY, Q0.8
0x014    BIRTH             RW    0x00108020    [7:0] BIRTH_THRESHOLD, [15:8]
                                               BIRTH_FACTOR, [23:16] BIRTH_VARIANCE
0x018    PRUNE             RW    0x00000008    [7:0] PRUNE
0x020    TILES             RO    0             super-tiles whose last result beat has transferred
0x024    VANISHED          RO    0             modes dropped at survival
0x028    OVERFLOW          RO    0             candidates dropped at binning, all partitions
=======  ================  ====  ============  ===============================

The three status counters count in the core, wrap at 2^32 and are copied to
the register block at every refresh of the configuration handshake, so a
read lags the core by at most 400 clk_core cycles, counted back from the edge
at which ``apb_pready`` rises. The core counts VANISHED as the beats enter
the advection lanes and OVERFLOW as binning drops candidates, both before
each partition's swap. Every count of a super-tile is in the core's counters
before its fourth result beat transfers. In B0 a candidate that a merge lane
drops under the B0 replace rule is counted in none of them.

APB transfers
-------------

An access takes the setup phase and two cycles of access phase, so it has
one wait state: ``apb_pready`` is low in the first cycle with ``apb_penable``
high and high in the second, for one cycle. ``apb_pready`` is high only in
the second access cycle. The one exception is an access that starts while
the register block is still leaving an APB reset, which is held with at most
three extra wait states until the reset has ended. Read data and ``apb_pslverr`` are valid while
``apb_pready`` is high. An access to an address that the table does not name,
or a write to a read-only register, ends with ``apb_pslverr`` high, and a
write there changes nothing.

Pin order of the top
--------------------

The north edge carries the three streams in the fabric adapter's order, from
west to east: ``src_valid``, ``src_ready``, ``res_valid`` and ``res_ready``,
then the source and result data interleaved byte by byte from byte 0
(``src_data[7:0]``, ``res_data[7:0]``, ``src_data[15:8]`` and so on), then
``evd_valid``, ``evd_ready`` and ``evd_data[63:0]``. The pin order file
(``flow/grid_filter/pin_order.tcl``) holds this order. The west edge carries
the clocks, resets, APB and scan pins in the channel between the two western
partitions, in an order that the file leaves to the pin placer.

The north pins are spread in this order over the specification's 120 um,
centred on the spine, on M5 and M7 tracks clear of the supply straps.

The table below lists every north and west pin as placed. Order counts from
1 at the west end of the north edge and at the south end of the west edge.
The position is the centre of the pin along its edge (x on the north edge, y
on the west edge), from the die's origin. ``make pin-table RUN=NAME`` writes
the table from the routed top with ``scripts/pin_table.py``, and stops if a
north pin is out of the file's order or a pin is off its edge.

The fabric adapter's owner has not accepted this pin order. Until that
acceptance is given, the order and the positions can change.

.. Pin table: written by scripts/pin_table.py (make pin-table), not by hand.

The routed top of run 31 (commit 0c14242) is 605.34 x 302.67 um. Its north
edge holds 582 pins (367 on M5, 215 on M7) from x = 242.7 to 362.5 um, and
its west edge 119 pins (65 on M4, 54 on M6) from y = 141.9 to 150.6 um.

=====  =====  ==============  =====  =============
edge   order  pin             layer  position (um)
=====  =====  ==============  =====  =============
north  1      src_valid       M5     242.700
north  2      src_ready       M5     242.892
north  3      res_valid       M5     243.084
north  4      res_ready       M5     243.324
north  5      src_data[0]     M5     243.516
north  6      src_data[1]     M5     243.708
north  7      src_data[2]     M7     243.920
north  8      src_data[3]     M5     244.140
north  9      src_data[4]     M7     244.368
north  10     src_data[5]     M7     244.560
north  11     src_data[6]     M7     244.752
north  12     src_data[7]     M7     244.944
north  13     res_data[0]     M5     245.148
north  14     res_data[1]     M5     245.388
north  15     res_data[2]     M5     245.580
north  16     res_data[3]     M5     245.772
north  17     res_data[4]     M5     246.012
north  18     res_data[5]     M5     246.204
north  19     res_data[6]     M5     246.396
north  20     res_data[7]     M5     246.588
north  21     src_data[8]     M7     246.800
north  22     src_data[9]     M5     247.020
north  23     src_data[10]    M5     247.212
north  24     src_data[11]    M7     247.440
north  25     src_data[12]    M7     247.632
north  26     src_data[13]    M5     247.836
north  27     src_data[14]    M5     248.076
north  28     src_data[15]    M5     248.268
north  29     res_data[8]     M5     248.460
north  30     res_data[9]     M5     248.652
north  31     res_data[10]    M5     248.892
north  32     res_data[11]    M5     249.084
north  33     res_data[12]    M5     249.276
north  34     res_data[13]    M7     249.488
north  35     res_data[14]    M7     249.744
north  36     res_data[15]    M7     249.936
north  37     src_data[16]    M7     250.128
north  38     src_data[17]    M7     250.320
north  39     src_data[18]    M7     250.512
north  40     src_data[19]    M5     250.716
north  41     src_data[20]    M5     250.956
north  42     src_data[21]    M5     251.148
north  43     src_data[22]    M5     251.340
north  44     src_data[23]    M7     251.536
north  45     res_data[16]    M5     251.772
north  46     res_data[17]    M5     251.964
north  47     res_data[18]    M5     252.156
north  48     res_data[19]    M5     252.396
north  49     res_data[20]    M5     252.588
north  50     res_data[21]    M5     252.780
north  51     res_data[22]    M7     253.008
north  52     res_data[23]    M7     253.200
north  53     src_data[24]    M7     253.392
north  54     src_data[25]    M5     253.644
north  55     src_data[26]    M5     253.836
north  56     src_data[27]    M5     254.028
north  57     src_data[28]    M5     254.220
north  58     src_data[29]    M5     254.460
north  59     src_data[30]    M5     254.652
north  60     src_data[31]    M5     254.844
north  61     res_data[24]    M7     255.056
north  62     res_data[25]    M7     255.248
north  63     res_data[26]    M7     255.504
north  64     res_data[27]    M5     255.660
north  65     res_data[28]    M7     255.888
north  66     res_data[29]    M7     256.080
north  67     res_data[30]    M5     256.284
north  68     res_data[31]    M5     256.524
north  69     src_data[32]    M5     256.716
north  70     src_data[33]    M5     256.908
north  71     src_data[34]    M7     257.104
north  72     src_data[35]    M5     257.340
north  73     src_data[36]    M5     257.532
north  74     src_data[37]    M5     257.724
north  75     src_data[38]    M7     257.936
north  76     src_data[39]    M5     258.156
north  77     res_data[32]    M5     258.348
north  78     res_data[33]    M7     258.576
north  79     res_data[34]    M7     258.768
north  80     res_data[35]    M7     258.960
north  81     res_data[36]    M5     259.212
north  82     res_data[37]    M5     259.404
north  83     res_data[38]    M5     259.596
north  84     res_data[39]    M5     259.788
north  85     src_data[40]    M5     260.028
north  86     src_data[41]    M5     260.220
north  87     src_data[42]    M7     260.432
north  88     src_data[43]    M7     260.624
north  89     src_data[44]    M7     260.816
north  90     src_data[45]    M5     261.036
north  91     src_data[46]    M5     261.228
north  92     src_data[47]    M7     261.456
north  93     res_data[40]    M7     261.648
north  94     res_data[41]    M5     261.852
north  95     res_data[42]    M5     262.092
north  96     res_data[43]    M5     262.284
north  97     res_data[44]    M5     262.476
north  98     res_data[45]    M7     262.672
north  99     res_data[46]    M5     262.908
north  100    res_data[47]    M5     263.100
north  101    src_data[48]    M5     263.292
north  102    src_data[49]    M7     263.504
north  103    src_data[50]    M5     263.724
north  104    src_data[51]    M5     263.916
north  105    src_data[52]    M7     264.144
north  106    src_data[53]    M7     264.336
north  107    src_data[54]    M7     264.528
north  108    src_data[55]    M5     264.732
north  109    res_data[48]    M5     264.972
north  110    res_data[49]    M5     265.164
north  111    res_data[50]    M5     265.356
north  112    res_data[51]    M5     265.596
north  113    res_data[52]    M5     265.788
north  114    res_data[53]    M7     266.000
north  115    res_data[54]    M7     266.192
north  116    res_data[55]    M7     266.384
north  117    src_data[56]    M5     266.604
north  118    src_data[57]    M5     266.796
north  119    src_data[58]    M7     267.024
north  120    src_data[59]    M7     267.216
north  121    src_data[60]    M5     267.420
north  122    src_data[61]    M5     267.660
north  123    src_data[62]    M5     267.852
north  124    src_data[63]    M5     268.044
north  125    res_data[56]    M7     268.240
north  126    res_data[57]    M5     268.476
north  127    res_data[58]    M5     268.668
north  128    res_data[59]    M5     268.860
north  129    res_data[60]    M7     269.072
north  130    res_data[61]    M5     269.292
north  131    res_data[62]    M5     269.484
north  132    res_data[63]    M7     269.712
north  133    src_data[64]    M7     269.904
north  134    src_data[65]    M7     270.096
north  135    src_data[66]    M5     270.300
north  136    src_data[67]    M5     270.540
north  137    src_data[68]    M5     270.732
north  138    src_data[69]    M5     270.924
north  139    src_data[70]    M5     271.164
north  140    src_data[71]    M7     271.376
north  141    res_data[64]    M7     271.568
north  142    res_data[65]    M7     271.760
north  143    res_data[66]    M7     271.952
north  144    res_data[67]    M5     272.172
north  145    res_data[68]    M5     272.364
north  146    res_data[69]    M7     272.592
north  147    res_data[70]    M7     272.784
north  148    res_data[71]    M5     272.988
north  149    src_data[72]    M5     273.228
north  150    src_data[73]    M5     273.420
north  151    src_data[74]    M5     273.612
north  152    src_data[75]    M5     273.852
north  153    src_data[76]    M5     274.044
north  154    src_data[77]    M5     274.236
north  155    src_data[78]    M5     274.428
north  156    src_data[79]    M7     274.640
north  157    res_data[72]    M5     274.860
north  158    res_data[73]    M5     275.052
north  159    res_data[74]    M7     275.280
north  160    res_data[75]    M7     275.472
north  161    res_data[76]    M7     275.664
north  162    res_data[77]    M5     275.868
north  163    res_data[78]    M5     276.108
north  164    res_data[79]    M5     276.300
north  165    src_data[80]    M5     276.492
north  166    src_data[81]    M7     276.752
north  167    src_data[82]    M7     276.944
north  168    src_data[83]    M7     277.136
north  169    src_data[84]    M7     277.328
north  170    src_data[85]    M7     277.520
north  171    src_data[86]    M5     277.740
north  172    src_data[87]    M5     277.932
north  173    res_data[80]    M7     278.160
north  174    res_data[81]    M7     278.352
north  175    res_data[82]    M5     278.556
north  176    res_data[83]    M5     278.796
north  177    res_data[84]    M5     278.988
north  178    res_data[85]    M5     279.180
north  179    res_data[86]    M5     279.372
north  180    res_data[87]    M5     279.612
north  181    src_data[88]    M5     279.804
north  182    src_data[89]    M5     279.996
north  183    src_data[90]    M7     280.208
north  184    src_data[91]    M5     280.428
north  185    src_data[92]    M5     280.620
north  186    src_data[93]    M7     280.848
north  187    src_data[94]    M7     281.040
north  188    src_data[95]    M7     281.232
north  189    res_data[88]    M5     281.436
north  190    res_data[89]    M5     281.676
north  191    res_data[90]    M5     281.868
north  192    res_data[91]    M7     282.064
north  193    res_data[92]    M7     282.320
north  194    res_data[93]    M7     282.512
north  195    res_data[94]    M5     282.684
north  196    res_data[95]    M7     282.896
north  197    src_data[96]    M7     283.088
north  198    src_data[97]    M5     283.308
north  199    src_data[98]    M5     283.500
north  200    src_data[99]    M7     283.728
north  201    src_data[100]   M7     283.920
north  202    src_data[101]   M5     284.124
north  203    src_data[102]   M5     284.364
north  204    src_data[103]   M5     284.556
north  205    res_data[96]    M5     284.748
north  206    res_data[97]    M5     284.940
north  207    res_data[98]    M5     285.180
north  208    res_data[99]    M5     285.372
north  209    res_data[100]   M5     285.564
north  210    res_data[101]   M7     285.776
north  211    res_data[102]   M5     285.996
north  212    res_data[103]   M5     286.188
north  213    src_data[104]   M7     286.416
north  214    src_data[105]   M7     286.608
north  215    src_data[106]   M7     286.800
north  216    src_data[107]   M5     287.004
north  217    src_data[108]   M5     287.244
north  218    src_data[109]   M7     287.440
north  219    src_data[110]   M7     287.632
north  220    src_data[111]   M7     287.888
north  221    res_data[104]   M5     288.060
north  222    res_data[105]   M5     288.252
north  223    res_data[106]   M5     288.444
north  224    res_data[107]   M7     288.656
north  225    res_data[108]   M5     288.876
north  226    res_data[109]   M5     289.068
north  227    res_data[110]   M7     289.296
north  228    res_data[111]   M7     289.488
north  229    src_data[112]   M5     289.692
north  230    src_data[113]   M5     289.932
north  231    src_data[114]   M5     290.124
north  232    src_data[115]   M5     290.316
north  233    src_data[116]   M5     290.508
north  234    src_data[117]   M5     290.748
north  235    src_data[118]   M5     290.940
north  236    src_data[119]   M5     291.132
north  237    res_data[112]   M7     291.344
north  238    res_data[113]   M7     291.536
north  239    res_data[114]   M5     291.756
north  240    res_data[115]   M7     291.984
north  241    res_data[116]   M7     292.176
north  242    res_data[117]   M7     292.368
north  243    res_data[118]   M5     292.572
north  244    res_data[119]   M7     292.816
north  245    src_data[120]   M7     293.008
north  246    src_data[121]   M7     293.200
north  247    src_data[122]   M7     293.392
north  248    src_data[123]   M5     293.628
north  249    src_data[124]   M5     293.820
north  250    src_data[125]   M5     294.012
north  251    src_data[126]   M7     294.224
north  252    src_data[127]   M5     294.444
north  253    res_data[120]   M5     294.636
north  254    res_data[121]   M7     294.864
north  255    res_data[122]   M7     295.056
north  256    res_data[123]   M5     295.260
north  257    res_data[124]   M5     295.500
north  258    res_data[125]   M5     295.692
north  259    res_data[126]   M5     295.884
north  260    res_data[127]   M5     296.076
north  261    src_data[128]   M5     296.316
north  262    src_data[129]   M5     296.508
north  263    src_data[130]   M5     296.700
north  264    src_data[131]   M7     296.912
north  265    src_data[132]   M7     297.104
north  266    src_data[133]   M5     297.324
north  267    src_data[134]   M5     297.516
north  268    src_data[135]   M7     297.744
north  269    res_data[128]   M7     297.936
north  270    res_data[129]   M5     298.140
north  271    res_data[130]   M7     298.384
north  272    res_data[131]   M7     298.576
north  273    res_data[132]   M5     298.764
north  274    res_data[133]   M7     298.960
north  275    res_data[134]   M5     299.196
north  276    res_data[135]   M5     299.388
north  277    src_data[136]   M5     299.580
north  278    src_data[137]   M7     299.792
north  279    src_data[138]   M5     300.012
north  280    src_data[139]   M5     300.204
north  281    src_data[140]   M7     300.432
north  282    src_data[141]   M7     300.624
north  283    src_data[142]   M7     300.816
north  284    src_data[143]   M5     301.068
north  285    res_data[136]   M5     301.260
north  286    res_data[137]   M5     301.452
north  287    res_data[138]   M5     301.644
north  288    res_data[139]   M5     301.884
north  289    res_data[140]   M5     302.076
north  290    res_data[141]   M5     302.268
north  291    res_data[142]   M7     302.480
north  292    res_data[143]   M7     302.672
north  293    src_data[144]   M5     302.892
north  294    src_data[145]   M5     303.084
north  295    src_data[146]   M7     303.312
north  296    src_data[147]   M7     303.504
north  297    src_data[148]   M7     303.760
north  298    src_data[149]   M7     303.952
north  299    src_data[150]   M7     304.144
north  300    src_data[151]   M5     304.332
north  301    res_data[144]   M7     304.528
north  302    res_data[145]   M5     304.764
north  303    res_data[146]   M5     304.956
north  304    res_data[147]   M5     305.148
north  305    res_data[148]   M7     305.360
north  306    res_data[149]   M5     305.580
north  307    res_data[150]   M5     305.772
north  308    res_data[151]   M5     306.012
north  309    src_data[152]   M5     306.204
north  310    src_data[153]   M5     306.396
north  311    src_data[154]   M5     306.588
north  312    src_data[155]   M5     306.828
north  313    src_data[156]   M5     307.020
north  314    src_data[157]   M5     307.212
north  315    src_data[158]   M5     307.452
north  316    src_data[159]   M5     307.644
north  317    res_data[152]   M5     307.836
north  318    res_data[153]   M7     308.048
north  319    res_data[154]   M7     308.240
north  320    res_data[155]   M5     308.460
north  321    res_data[156]   M5     308.652
north  322    res_data[157]   M7     308.880
north  323    res_data[158]   M7     309.072
north  324    res_data[159]   M7     309.328
north  325    src_data[160]   M7     309.520
north  326    src_data[161]   M5     309.708
north  327    src_data[162]   M5     309.900
north  328    src_data[163]   M7     310.096
north  329    src_data[164]   M5     310.332
north  330    src_data[165]   M5     310.524
north  331    src_data[166]   M5     310.716
north  332    src_data[167]   M7     310.928
north  333    res_data[160]   M5     311.148
north  334    res_data[161]   M5     311.340
north  335    res_data[162]   M7     311.568
north  336    res_data[163]   M7     311.760
north  337    res_data[164]   M7     311.952
north  338    res_data[165]   M5     312.156
north  339    res_data[166]   M5     312.396
north  340    res_data[167]   M5     312.588
north  341    src_data[168]   M5     312.780
north  342    src_data[169]   M5     313.020
north  343    src_data[170]   M5     313.212
north  344    src_data[171]   M5     313.404
north  345    src_data[172]   M7     313.616
north  346    src_data[173]   M7     313.808
north  347    src_data[174]   M5     314.028
north  348    src_data[175]   M5     314.220
north  349    res_data[168]   M7     314.448
north  350    res_data[169]   M7     314.640
north  351    res_data[170]   M7     314.896
north  352    res_data[171]   M5     315.084
north  353    res_data[172]   M5     315.276
north  354    res_data[173]   M5     315.468
north  355    res_data[174]   M5     315.660
north  356    res_data[175]   M5     315.900
north  357    src_data[176]   M5     316.092
north  358    src_data[177]   M5     316.284
north  359    src_data[178]   M7     316.496
north  360    src_data[179]   M5     316.716
north  361    src_data[180]   M5     316.908
north  362    src_data[181]   M5     317.148
north  363    src_data[182]   M5     317.340
north  364    src_data[183]   M7     317.520
north  365    res_data[176]   M5     317.724
north  366    res_data[177]   M5     317.964
north  367    res_data[178]   M5     318.156
north  368    res_data[179]   M5     318.348
north  369    res_data[180]   M5     318.588
north  370    res_data[181]   M5     318.780
north  371    res_data[182]   M5     318.972
north  372    res_data[183]   M7     319.184
north  373    src_data[184]   M7     319.376
north  374    src_data[185]   M5     319.596
north  375    src_data[186]   M5     319.788
north  376    src_data[187]   M7     320.016
north  377    src_data[188]   M7     320.208
north  378    src_data[189]   M5     320.412
north  379    src_data[190]   M5     320.652
north  380    src_data[191]   M5     320.844
north  381    res_data[184]   M5     321.036
north  382    res_data[185]   M5     321.228
north  383    res_data[186]   M5     321.468
north  384    res_data[187]   M5     321.660
north  385    res_data[188]   M5     321.852
north  386    res_data[189]   M7     322.064
north  387    res_data[190]   M5     322.284
north  388    res_data[191]   M5     322.476
north  389    src_data[192]   M7     322.704
north  390    src_data[193]   M7     322.896
north  391    src_data[194]   M7     323.088
north  392    src_data[195]   M5     323.292
north  393    src_data[196]   M5     323.532
north  394    src_data[197]   M5     323.724
north  395    src_data[198]   M5     323.916
north  396    src_data[199]   M5     324.156
north  397    res_data[192]   M5     324.348
north  398    res_data[193]   M5     324.540
north  399    res_data[194]   M5     324.732
north  400    res_data[195]   M7     324.944
north  401    res_data[196]   M5     325.164
north  402    res_data[197]   M7     325.392
north  403    res_data[198]   M7     325.584
north  404    res_data[199]   M7     325.776
north  405    src_data[200]   M5     325.980
north  406    src_data[201]   M5     326.220
north  407    src_data[202]   M5     326.412
north  408    src_data[203]   M5     326.604
north  409    src_data[204]   M5     326.796
north  410    src_data[205]   M5     327.036
north  411    src_data[206]   M5     327.228
north  412    src_data[207]   M5     327.420
north  413    res_data[200]   M5     327.660
north  414    res_data[201]   M5     327.852
north  415    res_data[202]   M5     328.044
north  416    res_data[203]   M7     328.272
north  417    res_data[204]   M7     328.464
north  418    res_data[205]   M7     328.656
north  419    res_data[206]   M5     328.860
north  420    res_data[207]   M5     329.100
north  421    src_data[208]   M5     329.292
north  422    src_data[209]   M5     329.484
north  423    src_data[210]   M5     329.724
north  424    src_data[211]   M5     329.916
north  425    src_data[212]   M5     330.108
north  426    src_data[213]   M5     330.300
north  427    src_data[214]   M7     330.512
north  428    src_data[215]   M7     330.768
north  429    res_data[208]   M7     330.960
north  430    res_data[209]   M7     331.152
north  431    res_data[210]   M7     331.344
north  432    res_data[211]   M7     331.536
north  433    res_data[212]   M5     331.788
north  434    res_data[213]   M5     331.980
north  435    res_data[214]   M5     332.172
north  436    res_data[215]   M5     332.364
north  437    src_data[216]   M5     332.604
north  438    src_data[217]   M5     332.796
north  439    src_data[218]   M5     332.988
north  440    src_data[219]   M7     333.200
north  441    src_data[220]   M7     333.392
north  442    src_data[221]   M5     333.612
north  443    src_data[222]   M7     333.840
north  444    src_data[223]   M7     334.032
north  445    res_data[216]   M7     334.224
north  446    res_data[217]   M5     334.428
north  447    res_data[218]   M5     334.668
north  448    res_data[219]   M5     334.860
north  449    res_data[220]   M5     335.052
north  450    res_data[221]   M7     335.248
north  451    res_data[222]   M5     335.484
north  452    res_data[223]   M5     335.676
north  453    src_data[224]   M5     335.868
north  454    src_data[225]   M7     336.080
north  455    src_data[226]   M7     336.336
north  456    src_data[227]   M7     336.528
north  457    src_data[228]   M7     336.720
north  458    src_data[229]   M7     336.912
north  459    src_data[230]   M7     337.104
north  460    src_data[231]   M5     337.356
north  461    res_data[224]   M5     337.548
north  462    res_data[225]   M5     337.740
north  463    res_data[226]   M5     337.932
north  464    res_data[227]   M5     338.172
north  465    res_data[228]   M5     338.364
north  466    res_data[229]   M5     338.556
north  467    res_data[230]   M5     338.796
north  468    res_data[231]   M5     338.988
north  469    src_data[232]   M5     339.180
north  470    src_data[233]   M5     339.372
north  471    src_data[234]   M7     339.600
north  472    src_data[235]   M7     339.792
north  473    src_data[236]   M5     339.996
north  474    src_data[237]   M5     340.236
north  475    src_data[238]   M5     340.428
north  476    src_data[239]   M5     340.620
north  477    res_data[232]   M7     340.816
north  478    res_data[233]   M5     341.052
north  479    res_data[234]   M5     341.244
north  480    res_data[235]   M7     341.456
north  481    res_data[236]   M7     341.648
north  482    res_data[237]   M7     341.904
north  483    res_data[238]   M5     342.060
north  484    res_data[239]   M7     342.288
north  485    src_data[240]   M7     342.480
north  486    src_data[241]   M7     342.672
north  487    src_data[242]   M5     342.924
north  488    src_data[243]   M5     343.116
north  489    src_data[244]   M5     343.308
north  490    src_data[245]   M5     343.500
north  491    src_data[246]   M5     343.740
north  492    src_data[247]   M5     343.932
north  493    res_data[240]   M5     344.124
north  494    res_data[241]   M7     344.336
north  495    res_data[242]   M7     344.528
north  496    res_data[243]   M5     344.748
north  497    res_data[244]   M5     344.940
north  498    res_data[245]   M7     345.168
north  499    res_data[246]   M7     345.360
north  500    res_data[247]   M5     345.564
north  501    src_data[248]   M5     345.804
north  502    src_data[249]   M5     345.996
north  503    src_data[250]   M5     346.188
north  504    src_data[251]   M7     346.384
north  505    src_data[252]   M5     346.620
north  506    src_data[253]   M7     346.832
north  507    src_data[254]   M7     347.024
north  508    src_data[255]   M7     347.216
north  509    res_data[248]   M5     347.436
north  510    res_data[249]   M5     347.628
north  511    res_data[250]   M7     347.856
north  512    res_data[251]   M7     348.048
north  513    res_data[252]   M7     348.240
north  514    res_data[253]   M5     348.444
north  515    res_data[254]   M5     348.684
north  516    res_data[255]   M5     348.876
north  517    evd_valid       M5     349.068
north  518    evd_ready       M5     349.308
north  519    evd_data[0]     M5     349.500
north  520    evd_data[1]     M5     349.692
north  521    evd_data[2]     M7     349.904
north  522    evd_data[3]     M7     350.096
north  523    evd_data[4]     M5     350.316
north  524    evd_data[5]     M5     350.508
north  525    evd_data[6]     M7     350.736
north  526    evd_data[7]     M7     350.928
north  527    evd_data[8]     M5     351.132
north  528    evd_data[9]     M5     351.372
north  529    evd_data[10]    M5     351.564
north  530    evd_data[11]    M5     351.756
north  531    evd_data[12]    M7     351.952
north  532    evd_data[13]    M5     352.188
north  533    evd_data[14]    M7     352.400
north  534    evd_data[15]    M7     352.592
north  535    evd_data[16]    M7     352.784
north  536    evd_data[17]    M5     353.004
north  537    evd_data[18]    M5     353.196
north  538    evd_data[19]    M7     353.424
north  539    evd_data[20]    M7     353.616
north  540    evd_data[21]    M7     353.808
north  541    evd_data[22]    M5     354.012
north  542    evd_data[23]    M5     354.252
north  543    evd_data[24]    M5     354.444
north  544    evd_data[25]    M5     354.636
north  545    evd_data[26]    M5     354.876
north  546    evd_data[27]    M5     355.068
north  547    evd_data[28]    M5     355.260
north  548    evd_data[29]    M7     355.472
north  549    evd_data[30]    M7     355.664
north  550    evd_data[31]    M5     355.884
north  551    evd_data[32]    M5     356.076
north  552    evd_data[33]    M7     356.304
north  553    evd_data[34]    M7     356.496
north  554    evd_data[35]    M5     356.700
north  555    evd_data[36]    M5     356.940
north  556    evd_data[37]    M5     357.132
north  557    evd_data[38]    M5     357.324
north  558    evd_data[39]    M5     357.516
north  559    evd_data[40]    M7     357.776
north  560    evd_data[41]    M7     357.968
north  561    evd_data[42]    M7     358.160
north  562    evd_data[43]    M7     358.352
north  563    evd_data[44]    M5     358.572
north  564    evd_data[45]    M5     358.764
north  565    evd_data[46]    M7     358.992
north  566    evd_data[47]    M7     359.184
north  567    evd_data[48]    M7     359.376
north  568    evd_data[49]    M5     359.580
north  569    evd_data[50]    M5     359.820
north  570    evd_data[51]    M5     360.012
north  571    evd_data[52]    M5     360.204
north  572    evd_data[53]    M5     360.444
north  573    evd_data[54]    M5     360.636
north  574    evd_data[55]    M5     360.828
north  575    evd_data[56]    M7     361.040
north  576    evd_data[57]    M7     361.232
north  577    evd_data[58]    M5     361.452
north  578    evd_data[59]    M5     361.644
north  579    evd_data[60]    M7     361.872
north  580    evd_data[61]    M7     362.064
north  581    evd_data[62]    M5     362.268
north  582    evd_data[63]    M5     362.508
west   1      apb_prdata[11]  M4     141.948
west   2      apb_prdata[12]  M6     142.032
west   3      apb_prdata[13]  M4     142.044
west   4      apb_prdata[14]  M4     142.140
west   5      apb_prdata[15]  M6     142.160
west   6      apb_prdata[16]  M4     142.236
west   7      apb_prdata[19]  M6     142.288
west   8      apb_prdata[20]  M4     142.332
west   9      apb_prdata[21]  M6     142.416
west   10     apb_prdata[23]  M4     142.428
west   11     apb_prdata[24]  M4     142.524
west   12     apb_prdata[25]  M6     142.544
west   13     apb_prdata[26]  M4     142.620
west   14     apb_prdata[27]  M6     142.672
west   15     apb_prdata[29]  M4     142.716
west   16     apb_prdata[30]  M6     142.800
west   17     scan_in[10]     M4     142.812
west   18     apb_prdata[28]  M4     142.908
west   19     apb_prdata[31]  M6     142.928
west   20     scan_in[11]     M4     143.004
west   21     scan_in[12]     M6     143.056
west   22     scan_in[13]     M4     143.100
west   23     rst_core_n      M6     143.184
west   24     scan_in[14]     M4     143.196
west   25     scan_in[8]      M4     143.292
west   26     scan_in[9]      M6     143.312
west   27     scan_en         M4     143.388
west   28     pclk            M6     143.440
west   29     apb_pwdata[30]  M4     143.484
west   30     scan_in[15]     M6     143.568
west   31     apb_pwdata[31]  M4     143.580
west   32     apb_prdata[18]  M6     143.696
west   33     apb_prdata[22]  M6     143.824
west   34     apb_prdata[17]  M6     143.952
west   35     clk_core        M6     144.080
west   36     apb_paddr[4]    M4     144.156
west   37     scan_mode       M6     144.208
west   38     apb_pwdata[1]   M4     144.252
west   39     apb_pwdata[7]   M6     144.336
west   40     apb_paddr[2]    M4     144.348
west   41     apb_paddr[3]    M4     144.444
west   42     apb_pwrite      M6     144.464
west   43     apb_prdata[7]   M4     144.540
west   44     apb_psel        M6     144.592
west   45     apb_penable     M4     144.636
west   46     apb_prdata[4]   M6     144.720
west   47     apb_paddr[5]    M4     144.732
west   48     apb_prdata[3]   M4     144.828
west   49     apb_paddr[11]   M6     144.848
west   50     apb_paddr[10]   M4     144.924
west   51     apb_pready      M6     144.976
west   52     apb_prdata[2]   M4     145.020
west   53     apb_prdata[1]   M6     145.104
west   54     apb_pslverr     M4     145.116
west   55     apb_prdata[5]   M4     145.212
west   56     rst_apb_n       M6     145.232
west   57     apb_prdata[6]   M4     145.308
west   58     apb_paddr[9]    M6     145.360
west   59     apb_paddr[8]    M4     145.404
west   60     apb_paddr[7]    M6     145.488
west   61     apb_paddr[6]    M4     145.500
west   62     apb_prdata[8]   M4     145.596
west   63     apb_prdata[10]  M6     145.616
west   64     apb_prdata[0]   M4     145.692
west   65     apb_pwdata[5]   M6     145.744
west   66     apb_prdata[9]   M6     145.872
west   67     apb_pwdata[4]   M6     146.512
west   68     apb_pwdata[29]  M4     146.556
west   69     apb_pwdata[28]  M6     146.640
west   70     apb_pwdata[27]  M4     146.652
west   71     apb_pwdata[26]  M4     146.748
west   72     apb_pwdata[25]  M6     146.768
west   73     apb_pwdata[0]   M4     146.844
west   74     scan_out[0]     M4     147.324
west   75     apb_pwdata[24]  M6     147.408
west   76     apb_pwdata[2]   M6     147.536
west   77     apb_pwdata[12]  M4     147.612
west   78     scan_out[10]    M6     147.664
west   79     apb_pwdata[10]  M4     147.708
west   80     apb_pwdata[11]  M6     147.792
west   81     apb_pwdata[15]  M4     147.804
west   82     apb_pwdata[3]   M4     147.900
west   83     apb_pwdata[20]  M6     147.920
west   84     scan_out[11]    M4     147.996
west   85     scan_out[12]    M6     148.048
west   86     scan_out[13]    M4     148.092
west   87     scan_out[14]    M6     148.176
west   88     scan_out[15]    M6     148.304
west   89     apb_pwdata[18]  M4     148.476
west   90     scan_out[1]     M4     148.572
west   91     apb_pwdata[13]  M4     148.668
west   92     scan_out[2]     M6     148.688
west   93     scan_out[3]     M4     148.764
west   94     apb_pwdata[6]   M6     148.816
west   95     scan_out[4]     M4     148.956
west   96     apb_pwdata[21]  M4     149.052
west   97     apb_pwdata[22]  M6     149.072
west   98     scan_out[5]     M4     149.148
west   99     apb_paddr[1]    M6     149.200
west   100    apb_paddr[0]    M4     149.244
west   101    scan_out[6]     M6     149.328
west   102    apb_pwdata[14]  M4     149.340
west   103    scan_out[7]     M4     149.436
west   104    scan_out[8]     M4     149.532
west   105    scan_out[9]     M6     149.584
west   106    scan_in[6]      M4     149.916
west   107    scan_in[7]      M6     149.968
west   108    apb_pwdata[8]   M4     150.012
west   109    scan_in[5]      M6     150.096
west   110    scan_in[4]      M4     150.108
west   111    apb_pwdata[9]   M4     150.204
west   112    apb_pwdata[17]  M6     150.224
west   113    apb_pwdata[23]  M4     150.300
west   114    apb_pwdata[19]  M6     150.352
west   115    apb_pwdata[16]  M4     150.396
west   116    scan_in[3]      M6     150.480
west   117    scan_in[2]      M4     150.492
west   118    scan_in[1]      M4     150.588
west   119    scan_in[0]      M6     150.608
=====  =====  ==============  =====  =============

.. End of the pin table.
