Illampu-KEY integration notes
=============================

These notes give what the chip needs to place and connect ``keyer``. Ports
and registers are described in *Illampu-KEY interface*.

Hand-off views
--------------

``make handoff`` builds the views of two databases, each into a folder of
its own. The frozen sign-off database, the final database of the timing ECO,
gives ``build/handoff/frozen/``, and the kit-update ECO database gives
``build/handoff/update/``. ``make handoff-frozen`` and ``make handoff-update``
build one folder each. The views of the kit-update ECO are written with the
updated kit's Liberty, layer RC and extraction rules, which the build writes
into ``build/kit/``. Every view but the GDS names its database in its first
lines. The abstract and the three timing models of each database are also
kept in ``views/frozen/`` and ``views/update/`` (``make handoff-views-frozen``
and ``make handoff-views-update`` copy them), and sign-off compares the kept
views with the ones just built.

.. table:: Views of each database

   ================= =====================================================
   view              contents
   ================= =====================================================
   keyer.gds         layout, with the kit's cells as instances
   keyer.lef         abstract with pins, obstructions on M1 to M7, and the
                     VDD and VSS pins on M8 and M9
   keyer_ss.lib      timing model at SS, 0.63 V, 100 C
   keyer_tt.lib      timing model at TT, 0.70 V, 25 C
   keyer_ff.lib      timing model at FF, 0.77 V, 0 C
   keyer.v           netlist after routing
   keyer_ss.spef     parasitics of the SS session
   keyer_tt.spef     parasitics of the TT session
   keyer_ff.spef     parasitics of the FF session
   model.sdc         the functional constraints without set_driving_cell
   keyer_func.sdc    constraints of the functional mode
   keyer_shift.sdc   constraints of the scan shift mode
   ================= =====================================================

Each kit has one set of extraction rules, so the three SPEF files of one
database hold the same parasitics. The updated kit's rules raise the wire
capacitance, so the two databases' parasitics differ.

The frozen figures below come from ``make handoff-frozen`` on the database of
commit 02fe3cb, the one that passed sign-off, and the kit-update ECO figures
from ``make handoff-update`` on the ECO database of commit e33fd2a.

.. table:: ``vid_clk`` to ``in_ready`` rising, at the smallest load of the model (1.44 fF)

   ======= ================= =================
   corner  frozen            kit-update ECO
   ======= ================= =================
   SS      255.6 ps          263.0 ps
   TT      183.8 ps          189.3 ps
   FF      143.3 ps          147.6 ps
   ======= ================= =================

Each timing model is written in an OpenROAD session with its own corner
alone, from an SDC without ``set_driving_cell``, because with several corners
loaded the fast view takes the slow clock-to-output and hides hold misses at
the top. A session stops when a cell in use has no Liberty in its kit, because
the model would silently lose that cell's arcs. ``make test-handoff-liberty``
shows it stopping on the frozen database with the updated kit, which lacks the
banned cells. Timing through the SRAM macros rests on typical-only views and
is an estimate.

What each timing model holds and leaves out, read from ``flow/handoff.tcl`` and
the SDC that it reads (``model.sdc``):

- one corner each: SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C),
  with the parasitics that its own session extracted from the database;
- the functional mode only: ``scan_en`` and ``test_mode`` are held at 0 by
  case analysis, so the scan shift paths are not in the models, and the chip
  times its scan links from ``keyer_shift.sdc``;
- the SDC's 5% derates (early 0.95, late 1.05 on cells and nets), and the
  SRAM macros' typical-only views derated by 10% (early 0.90, late 1.10 on
  their cells), at every corner; the SRAM arcs are therefore estimates;
- clock arrivals counted from the clock pins with the source latency set to
  0, and no ``set_driving_cell`` on the inputs, since the chip's own drivers
  stand ahead of them;
- no crosstalk, no power and no internal register-to-register paths, which
  the block's own sign-off covers.

Pins
----

The pin order on each edge is the order that ``flow/pins.tcl`` writes. The
video and plate pins and ``vid_rst_n`` are on the west edge, the output pins
on the east edge with lane 0 in the south half, the AHB pins with ``fab_clk``
and ``fab_rst_n`` on the north edge, and ``vid_clk``, the scan pins and
``test_mode`` on the south edge. Signal pins are on M4 (west and east) and M5
(north and south).

``make handoff`` fails unless the two databases' abstracts give every pin the
same name, direction, edge, order along the edge and shape, and their timing
models the same pins with the same directions (``checks/handoff_pins.py``).
``make test-handoff-pins`` shows the comparison failing on a copy of the
frozen views with one pin moved and on one with a model pin renamed.

.. generated pin table

The table is generated by ``make pin-table`` (``flow/pin_table.py``) from
the frozen sign-off database (``build/flow/eco/results/6_final.odb``). It holds
351 signal pins, 129 on the west edge, 88 on the north edge, 99 on the
east edge and 35 on the south edge. The order counts along each edge from its
south end (west and east edges) or its west end (north and south edges),
and the position is the centre of the pin's shape.

.. table:: Pins

   ============== ========= ===== ===== ======= ======= =====
   pin            direction edge  order x (um)  y (um)  layer
   ============== ========= ===== ===== ======= ======= =====
   plate_data[39] input     west  1     0.042   52.524  M4
   plate_data[59] input     west  2     0.042   53.868  M4
   plate_data[57] input     west  3     0.042   54.156  M4
   plate_data[30] input     west  4     0.042   54.732  M4
   plate_data[49] input     west  5     0.042   54.924  M4
   plate_data[35] input     west  6     0.042   55.212  M4
   plate_data[34] input     west  7     0.042   55.308  M4
   plate_data[58] input     west  8     0.042   55.404  M4
   plate_data[31] input     west  9     0.042   55.500  M4
   plate_data[48] input     west  10    0.042   55.596  M4
   plate_data[32] input     west  11    0.042   55.884  M4
   plate_data[55] input     west  12    0.042   56.268  M4
   plate_data[56] input     west  13    0.042   56.364  M4
   plate_data[45] input     west  14    0.042   56.556  M4
   plate_data[54] input     west  15    0.042   57.420  M4
   plate_data[44] input     west  16    0.042   57.516  M4
   plate_data[43] input     west  17    0.042   57.804  M4
   plate_data[53] input     west  18    0.042   57.900  M4
   plate_data[46] input     west  19    0.042   58.188  M4
   plate_data[51] input     west  20    0.042   58.668  M4
   plate_data[50] input     west  21    0.042   58.860  M4
   plate_data[52] input     west  22    0.042   58.956  M4
   plate_data[41] input     west  23    0.042   60.396  M4
   plate_data[40] input     west  24    0.042   60.684  M4
   plate_data[33] input     west  25    0.042   61.452  M4
   plate_data[42] input     west  26    0.042   62.028  M4
   plate_sol      input     west  27    0.042   62.988  M4
   plate_data[37] input     west  28    0.042   63.084  M4
   plate_valid    input     west  29    0.042   63.564  M4
   plate_ready    output    west  30    0.042   63.660  M4
   plate_data[47] input     west  31    0.042   64.236  M4
   plate_data[38] input     west  32    0.042   66.060  M4
   plate_data[36] input     west  33    0.042   66.924  M4
   plate_sof      input     west  34    0.042   70.188  M4
   plate_data[1]  input     west  35    0.042   81.036  M4
   plate_data[3]  input     west  36    0.042   84.012  M4
   plate_data[4]  input     west  37    0.042   84.780  M4
   plate_data[0]  input     west  38    0.042   87.756  M4
   plate_data[7]  input     west  39    0.042   87.852  M4
   plate_data[12] input     west  40    0.042   87.948  M4
   plate_data[19] input     west  41    0.042   88.044  M4
   plate_data[15] input     west  42    0.042   88.140  M4
   plate_data[10] input     west  43    0.042   88.236  M4
   plate_data[6]  input     west  44    0.042   88.332  M4
   plate_data[28] input     west  45    0.042   88.428  M4
   plate_data[25] input     west  46    0.042   88.524  M4
   plate_data[22] input     west  47    0.042   88.620  M4
   plate_data[11] input     west  48    0.042   88.716  M4
   plate_data[16] input     west  49    0.042   88.812  M4
   plate_data[13] input     west  50    0.042   88.908  M4
   plate_data[26] input     west  51    0.042   89.004  M4
   plate_data[8]  input     west  52    0.042   89.100  M4
   plate_data[20] input     west  53    0.042   89.196  M4
   plate_data[2]  input     west  54    0.042   89.292  M4
   plate_data[14] input     west  55    0.042   89.388  M4
   plate_data[17] input     west  56    0.042   89.484  M4
   plate_data[24] input     west  57    0.042   89.580  M4
   plate_data[5]  input     west  58    0.042   89.676  M4
   plate_data[9]  input     west  59    0.042   89.772  M4
   plate_data[18] input     west  60    0.042   89.868  M4
   plate_data[21] input     west  61    0.042   89.964  M4
   plate_data[23] input     west  62    0.042   90.060  M4
   plate_data[27] input     west  63    0.042   90.156  M4
   plate_data[29] input     west  64    0.042   90.252  M4
   in_data[10]    input     west  65    0.042   90.348  M4
   in_data[11]    input     west  66    0.042   90.444  M4
   in_data[12]    input     west  67    0.042   90.540  M4
   in_data[13]    input     west  68    0.042   90.636  M4
   in_data[14]    input     west  69    0.042   90.732  M4
   in_data[15]    input     west  70    0.042   90.828  M4
   in_data[16]    input     west  71    0.042   90.924  M4
   in_data[17]    input     west  72    0.042   91.020  M4
   in_data[18]    input     west  73    0.042   91.116  M4
   in_data[19]    input     west  74    0.042   91.212  M4
   in_data[1]     input     west  75    0.042   91.308  M4
   in_data[20]    input     west  76    0.042   91.404  M4
   in_data[21]    input     west  77    0.042   91.500  M4
   in_data[22]    input     west  78    0.042   91.596  M4
   in_data[23]    input     west  79    0.042   91.692  M4
   in_data[24]    input     west  80    0.042   91.788  M4
   in_data[25]    input     west  81    0.042   91.884  M4
   in_data[26]    input     west  82    0.042   91.980  M4
   in_data[27]    input     west  83    0.042   92.076  M4
   in_data[28]    input     west  84    0.042   92.172  M4
   in_data[29]    input     west  85    0.042   92.268  M4
   in_data[2]     input     west  86    0.042   92.364  M4
   in_data[3]     input     west  87    0.042   92.460  M4
   in_data[4]     input     west  88    0.042   92.556  M4
   in_data[5]     input     west  89    0.042   92.652  M4
   in_data[6]     input     west  90    0.042   92.748  M4
   in_data[7]     input     west  91    0.042   92.844  M4
   in_data[8]     input     west  92    0.042   92.940  M4
   in_data[9]     input     west  93    0.042   93.036  M4
   in_ready       output    west  94    0.042   93.132  M4
   in_sof         input     west  95    0.042   93.228  M4
   in_sol         input     west  96    0.042   93.324  M4
   in_valid       input     west  97    0.042   93.420  M4
   vid_rst_n      input     west  98    0.042   93.516  M4
   in_data[0]     input     west  99    0.042   93.612  M4
   in_data[39]    input     west  100   0.042   147.180 M4
   in_data[59]    input     west  101   0.042   148.428 M4
   in_data[38]    input     west  102   0.042   148.524 M4
   in_data[49]    input     west  103   0.042   148.908 M4
   in_data[37]    input     west  104   0.042   149.004 M4
   in_data[58]    input     west  105   0.042   149.868 M4
   in_data[57]    input     west  106   0.042   150.156 M4
   in_data[48]    input     west  107   0.042   150.540 M4
   in_data[56]    input     west  108   0.042   151.404 M4
   in_data[46]    input     west  109   0.042   151.596 M4
   in_data[36]    input     west  110   0.042   151.884 M4
   in_data[35]    input     west  111   0.042   152.460 M4
   in_data[55]    input     west  112   0.042   152.844 M4
   in_data[34]    input     west  113   0.042   153.420 M4
   in_data[47]    input     west  114   0.042   154.092 M4
   in_data[54]    input     west  115   0.042   154.188 M4
   in_data[44]    input     west  116   0.042   154.572 M4
   in_data[53]    input     west  117   0.042   155.148 M4
   in_data[30]    input     west  118   0.042   155.628 M4
   in_data[33]    input     west  119   0.042   155.724 M4
   in_data[50]    input     west  120   0.042   156.204 M4
   in_data[31]    input     west  121   0.042   156.396 M4
   in_data[32]    input     west  122   0.042   156.876 M4
   in_data[51]    input     west  123   0.042   158.028 M4
   in_data[40]    input     west  124   0.042   158.412 M4
   in_data[42]    input     west  125   0.042   158.508 M4
   in_data[52]    input     west  126   0.042   158.604 M4
   in_data[43]    input     west  127   0.042   159.756 M4
   in_data[45]    input     west  128   0.042   160.140 M4
   in_data[41]    input     west  129   0.042   160.236 M4
   ahb_haddr[5]   input     north 1     150.636 180.588 M5
   ahb_haddr[4]   input     north 2     150.732 180.588 M5
   ahb_haddr[3]   input     north 3     150.828 180.588 M5
   ahb_haddr[2]   input     north 4     150.924 180.588 M5
   fab_rst_n      input     north 5     151.020 180.588 M5
   ahb_hsize[1]   input     north 6     151.116 180.588 M5
   ahb_hsize[0]   input     north 7     151.212 180.588 M5
   ahb_hsize[2]   input     north 8     151.308 180.588 M5
   ahb_haddr[0]   input     north 9     151.404 180.588 M5
   ahb_haddr[1]   input     north 10    151.500 180.588 M5
   ahb_hrdata[11] output    north 11    151.596 180.588 M5
   ahb_hrdata[10] output    north 12    151.692 180.588 M5
   ahb_hrdata[9]  output    north 13    151.788 180.588 M5
   ahb_hresp      output    north 14    151.884 180.588 M5
   ahb_hsel       input     north 15    151.980 180.588 M5
   ahb_htrans[1]  input     north 16    152.076 180.588 M5
   ahb_hready     input     north 17    152.172 180.588 M5
   ahb_hreadyout  output    north 18    152.268 180.588 M5
   ahb_hrdata[8]  output    north 19    152.364 180.588 M5
   ahb_hrdata[15] output    north 20    152.460 180.588 M5
   ahb_hrdata[1]  output    north 21    152.556 180.588 M5
   ahb_hrdata[13] output    north 22    152.652 180.588 M5
   ahb_hwrite     input     north 23    152.748 180.588 M5
   ahb_hrdata[5]  output    north 24    152.844 180.588 M5
   ahb_haddr[10]  input     north 25    152.940 180.588 M5
   ahb_hrdata[6]  output    north 26    153.036 180.588 M5
   ahb_haddr[11]  input     north 27    153.132 180.588 M5
   ahb_haddr[8]   input     north 28    153.228 180.588 M5
   ahb_hrdata[0]  output    north 29    153.516 180.588 M5
   ahb_hrdata[7]  output    north 30    153.708 180.588 M5
   ahb_haddr[6]   input     north 31    153.900 180.588 M5
   ahb_hrdata[3]  output    north 32    153.996 180.588 M5
   ahb_haddr[9]   input     north 33    154.188 180.588 M5
   ahb_haddr[7]   input     north 34    154.380 180.588 M5
   ahb_hrdata[12] output    north 35    154.764 180.588 M5
   ahb_hrdata[4]  output    north 36    154.956 180.588 M5
   ahb_hrdata[2]  output    north 37    155.052 180.588 M5
   ahb_hrdata[14] output    north 38    155.820 180.588 M5
   fab_clk        input     north 39    181.740 180.588 M5
   ahb_hwdata[9]  input     north 40    181.836 180.588 M5
   ahb_hwdata[8]  input     north 41    181.932 180.588 M5
   ahb_hwdata[7]  input     north 42    182.028 180.588 M5
   ahb_hwdata[5]  input     north 43    182.124 180.588 M5
   ahb_hwdata[4]  input     north 44    182.220 180.588 M5
   ahb_hwdata[3]  input     north 45    182.316 180.588 M5
   ahb_hwdata[2]  input     north 46    182.412 180.588 M5
   ahb_hwdata[14] input     north 47    182.508 180.588 M5
   ahb_hwdata[13] input     north 48    182.604 180.588 M5
   ahb_hwdata[10] input     north 49    182.700 180.588 M5
   ahb_hwdata[21] input     north 50    185.868 180.588 M5
   ahb_hwdata[24] input     north 51    186.156 180.588 M5
   ahb_hrdata[28] output    north 52    186.444 180.588 M5
   ahb_hrdata[19] output    north 53    186.540 180.588 M5
   ahb_hrdata[23] output    north 54    186.732 180.588 M5
   ahb_hrdata[22] output    north 55    187.692 180.588 M5
   ahb_hrdata[18] output    north 56    187.788 180.588 M5
   ahb_hwdata[27] input     north 57    187.980 180.588 M5
   ahb_hrdata[29] output    north 58    188.844 180.588 M5
   ahb_hrdata[17] output    north 59    188.940 180.588 M5
   ahb_hrdata[20] output    north 60    189.228 180.588 M5
   ahb_hwdata[22] input     north 61    189.324 180.588 M5
   ahb_hwdata[17] input     north 62    189.420 180.588 M5
   ahb_hrdata[31] output    north 63    189.516 180.588 M5
   ahb_hrdata[21] output    north 64    190.188 180.588 M5
   ahb_hrdata[26] output    north 65    190.284 180.588 M5
   ahb_hrdata[27] output    north 66    190.380 180.588 M5
   ahb_hrdata[30] output    north 67    190.476 180.588 M5
   ahb_hrdata[16] output    north 68    190.572 180.588 M5
   ahb_hrdata[25] output    north 69    190.668 180.588 M5
   ahb_hrdata[24] output    north 70    190.764 180.588 M5
   ahb_hwdata[23] input     north 71    191.244 180.588 M5
   ahb_hwdata[18] input     north 72    192.684 180.588 M5
   ahb_hwdata[6]  input     north 73    192.972 180.588 M5
   ahb_hwdata[28] input     north 74    193.260 180.588 M5
   ahb_hwdata[26] input     north 75    193.548 180.588 M5
   ahb_hwdata[15] input     north 76    193.836 180.588 M5
   ahb_hwdata[20] input     north 77    195.756 180.588 M5
   ahb_hwdata[11] input     north 78    196.140 180.588 M5
   ahb_hwdata[1]  input     north 79    196.332 180.588 M5
   ahb_hwdata[0]  input     north 80    196.428 180.588 M5
   ahb_hwdata[12] input     north 81    196.524 180.588 M5
   ahb_hwdata[25] input     north 82    197.772 180.588 M5
   ahb_hwdata[29] input     north 83    199.308 180.588 M5
   ahb_hwdata[16] input     north 84    199.404 180.588 M5
   ahb_hwdata[30] input     north 85    199.788 180.588 M5
   ahb_hwdata[19] input     north 86    199.884 180.588 M5
   ahb_hwdata[31] input     north 87    200.172 180.588 M5
   ahb_htrans[0]  input     north 88    259.500 180.588 M5
   out_data[36]   output    east  1     260.238 48.588  M4
   out_data[42]   output    east  2     260.238 49.356  M4
   out_data[38]   output    east  3     260.238 49.644  M4
   out_data[47]   output    east  4     260.238 50.988  M4
   out_data[40]   output    east  5     260.238 51.948  M4
   out_data[28]   output    east  6     260.238 52.716  M4
   out_data[29]   output    east  7     260.238 52.908  M4
   out_data[37]   output    east  8     260.238 53.100  M4
   out_data[46]   output    east  9     260.238 53.292  M4
   out_data[26]   output    east  10    260.238 53.580  M4
   out_data[39]   output    east  11    260.238 53.676  M4
   out_data[25]   output    east  12    260.238 53.772  M4
   out_data[44]   output    east  13    260.238 54.252  M4
   out_data[27]   output    east  14    260.238 54.348  M4
   out_data[30]   output    east  15    260.238 54.732  M4
   out_data[41]   output    east  16    260.238 55.116  M4
   out_data[34]   output    east  17    260.238 55.212  M4
   out_data[32]   output    east  18    260.238 55.308  M4
   out_data[45]   output    east  19    260.238 55.500  M4
   out_data[33]   output    east  20    260.238 55.884  M4
   out_data[31]   output    east  21    260.238 56.268  M4
   out_data[24]   output    east  22    260.238 57.324  M4
   out_data[43]   output    east  23    260.238 57.900  M4
   out_data[35]   output    east  24    260.238 57.996  M4
   out_data[12]   output    east  25    260.238 81.900  M4
   out_data[13]   output    east  26    260.238 82.764  M4
   out_data[14]   output    east  27    260.238 84.492  M4
   out_data[16]   output    east  28    260.238 84.588  M4
   out_data[17]   output    east  29    260.238 85.548  M4
   out_data[19]   output    east  30    260.238 85.932  M4
   out_data[18]   output    east  31    260.238 86.316  M4
   out_data[20]   output    east  32    260.238 87.276  M4
   out_data[0]    output    east  33    260.238 88.524  M4
   out_valid      output    east  34    260.238 88.620  M4
   out_sol        output    east  35    260.238 88.716  M4
   out_sof        output    east  36    260.238 88.812  M4
   out_data[9]    output    east  37    260.238 88.908  M4
   out_data[8]    output    east  38    260.238 89.004  M4
   out_data[7]    output    east  39    260.238 89.100  M4
   out_data[6]    output    east  40    260.238 89.196  M4
   out_data[5]    output    east  41    260.238 89.292  M4
   out_data[4]    output    east  42    260.238 89.388  M4
   out_data[3]    output    east  43    260.238 89.484  M4
   out_data[2]    output    east  44    260.238 89.580  M4
   out_data[23]   output    east  45    260.238 89.676  M4
   out_data[22]   output    east  46    260.238 89.772  M4
   out_data[21]   output    east  47    260.238 89.868  M4
   out_data[1]    output    east  48    260.238 89.964  M4
   out_data[15]   output    east  49    260.238 90.060  M4
   out_data[11]   output    east  50    260.238 90.156  M4
   out_data[10]   output    east  51    260.238 90.252  M4
   out_data[73]   output    east  52    260.238 90.348  M4
   out_data[75]   output    east  53    260.238 90.444  M4
   out_data[82]   output    east  54    260.238 90.540  M4
   out_data[79]   output    east  55    260.238 90.636  M4
   out_data[81]   output    east  56    260.238 90.732  M4
   out_data[78]   output    east  57    260.238 90.828  M4
   out_data[74]   output    east  58    260.238 90.924  M4
   out_data[77]   output    east  59    260.238 91.020  M4
   out_data[80]   output    east  60    260.238 91.116  M4
   out_data[83]   output    east  61    260.238 91.212  M4
   out_data[76]   output    east  62    260.238 91.308  M4
   out_data[72]   output    east  63    260.238 91.404  M4
   out_data[64]   output    east  64    260.238 91.692  M4
   out_data[62]   output    east  65    260.238 91.788  M4
   out_data[63]   output    east  66    260.238 92.076  M4
   out_data[66]   output    east  67    260.238 92.172  M4
   out_data[61]   output    east  68    260.238 92.268  M4
   out_data[65]   output    east  69    260.238 92.652  M4
   out_data[67]   output    east  70    260.238 93.036  M4
   out_data[68]   output    east  71    260.238 94.380  M4
   out_data[60]   output    east  72    260.238 94.476  M4
   out_data[70]   output    east  73    260.238 95.244  M4
   out_data[69]   output    east  74    260.238 95.340  M4
   out_data[71]   output    east  75    260.238 96.684  M4
   out_data[88]   output    east  76    260.238 120.204 M4
   out_data[86]   output    east  77    260.238 121.068 M4
   out_data[85]   output    east  78    260.238 121.740 M4
   out_data[93]   output    east  79    260.238 122.124 M4
   out_data[90]   output    east  80    260.238 122.892 M4
   out_data[94]   output    east  81    260.238 123.084 M4
   out_data[95]   output    east  82    260.238 123.468 M4
   out_data[87]   output    east  83    260.238 123.564 M4
   out_data[91]   output    east  84    260.238 123.852 M4
   out_data[92]   output    east  85    260.238 124.524 M4
   out_data[89]   output    east  86    260.238 124.620 M4
   out_data[84]   output    east  87    260.238 140.460 M4
   out_data[57]   output    east  88    260.238 144.396 M4
   out_data[58]   output    east  89    260.238 145.356 M4
   out_data[48]   output    east  90    260.238 145.548 M4
   out_data[59]   output    east  91    260.238 146.604 M4
   out_data[49]   output    east  92    260.238 147.948 M4
   out_data[56]   output    east  93    260.238 149.676 M4
   out_data[55]   output    east  94    260.238 151.404 M4
   out_data[50]   output    east  95    260.238 151.596 M4
   out_data[53]   output    east  96    260.238 152.172 M4
   out_data[51]   output    east  97    260.238 152.268 M4
   out_data[54]   output    east  98    260.238 152.364 M4
   out_data[52]   output    east  99    260.238 152.460 M4
   scan_en        input     south 1     19.980  0.042   M5
   scan_in[0]     input     south 2     49.740  0.042   M5
   scan_in[1]     input     south 3     54.924  0.042   M5
   scan_out[0]    output    south 4     58.380  0.042   M5
   scan_out[1]    output    south 5     58.764  0.042   M5
   scan_in[2]     input     south 6     61.164  0.042   M5
   scan_out[2]    output    south 7     65.100  0.042   M5
   scan_in[3]     input     south 8     101.484 0.042   M5
   scan_out[3]    output    south 9     110.988 0.042   M5
   scan_in[14]    input     south 10    111.756 0.042   M5
   scan_in[4]     input     south 11    113.004 0.042   M5
   scan_out[4]    output    south 12    115.980 0.042   M5
   scan_out[14]   output    south 13    118.572 0.042   M5
   scan_in[5]     input     south 14    119.532 0.042   M5
   scan_out[5]    output    south 15    121.260 0.042   M5
   test_mode      input     south 16    122.700 0.042   M5
   scan_in[15]    input     south 17    123.276 0.042   M5
   scan_in[6]     input     south 18    125.868 0.042   M5
   vid_clk        input     south 19    141.180 0.072   M5
   scan_out[6]    output    south 20    152.172 0.042   M5
   scan_in[7]     input     south 21    154.092 0.042   M5
   scan_out[7]    output    south 22    157.356 0.042   M5
   scan_in[8]     input     south 23    157.644 0.042   M5
   scan_out[8]    output    south 24    161.388 0.042   M5
   scan_in[9]     input     south 25    175.020 0.042   M5
   scan_out[9]    output    south 26    182.316 0.042   M5
   scan_in[10]    input     south 27    186.636 0.042   M5
   scan_out[10]   output    south 28    189.036 0.042   M5
   scan_in[11]    input     south 29    191.052 0.042   M5
   scan_out[15]   output    south 30    195.468 0.042   M5
   scan_out[11]   output    south 31    200.460 0.042   M5
   scan_in[12]    input     south 32    205.164 0.042   M5
   scan_out[12]   output    south 33    243.180 0.042   M5
   scan_in[13]    input     south 34    245.484 0.042   M5
   scan_out[13]   output    south 35    250.380 0.042   M5
   ============== ========= ===== ===== ======= ======= =====

.. end of generated pin table

Port budgets
------------

Each port is constrained against the mean clock arrival at the registers
(``constraints/keyer_func.sdc``), with the specification's budgets: ``in_*``
0.52 ns of the 1.0 ns vid_clk period for input and output delay, ``plate_*``
0.45 ns, ``out_*`` 0.38 ns of output delay, the AHB ports and ``fab_rst_n``
1.2 ns of input and 1.0 ns of output delay against the 2.5 ns fab_clk, and
every other port 40% of its clock's period. The chip drives each input
through a BUFx4 and loads each output with 5 fF, 10 fF on the ``in_*`` and
``plate_*`` ports. The registers behind each bus are below; the ECO kept them.

.. generated port table

The table is generated by ``make port-table`` (``flow/port_registers.tcl``) from
``build/flow/eco/results/6_final.odb``, with the functional constraints at SS.

.. list-table:: Registers behind each port bus
   :header-rows: 1

   * - port
     - direction
     - bits
     - registers
     - register names
   * - ``ahb_haddr``
     - input
     - 12
     - 64
     - ahb_hrdata[*], ahb_hreadyout, ahb_hresp, and 7 more
   * - ``ahb_hrdata``
     - output
     - 32
     - 32
     - ahb_hrdata[*]
   * - ``ahb_hready``
     - input
     - 1
     - 46
     - ahb_hrdata[*], ahb_hreadyout, ahb_hresp, and 4 more
   * - ``ahb_hreadyout``
     - output
     - 1
     - 1
     - ahb_hreadyout
   * - ``ahb_hresp``
     - output
     - 1
     - 1
     - ahb_hresp
   * - ``ahb_hsel``
     - input
     - 1
     - 46
     - ahb_hrdata[*], ahb_hreadyout, ahb_hresp, and 4 more
   * - ``ahb_hsize``
     - input
     - 3
     - 45
     - ahb_hrdata[*], ahb_hreadyout, ahb_hresp, and 4 more
   * - ``ahb_htrans``
     - input
     - 2
     - 46
     - ahb_hrdata[*], ahb_hreadyout, ahb_hresp, and 4 more
   * - ``ahb_hwdata``
     - input
     - 32
     - 455
     - ahb_hrdata[*], ahb_hreadyout, ahb_hresp, and 16 more
   * - ``ahb_hwrite``
     - input
     - 1
     - 44
     - ahb_hrdata[*], ahb_hreadyout, ahb_hresp, and 4 more
   * - ``fab_rst_n``
     - input
     - 1
     - 292
     - ahb_hrdata[*], ahb_hreadyout, ahb_hresp, and 37 more
   * - ``in_data``
     - input
     - 60
     - 60
     - g_lane[*].u_lane.in_pixel[*]
   * - ``in_ready``
     - output
     - 1
     - 1
     - in_ready
   * - ``in_sof``
     - input
     - 1
     - 1
     - u_video_input.sof_q
   * - ``in_sol``
     - input
     - 1
     - 1
     - u_video_input.sol_q
   * - ``in_valid``
     - input
     - 1
     - 3
     - in_ready, plate_ready, u_video_input.valid_q
   * - ``out_data``
     - output
     - 96
     - 96
     - out_data[*]
   * - ``out_sof``
     - output
     - 1
     - 1
     - out_sof
   * - ``out_sol``
     - output
     - 1
     - 1
     - out_sol
   * - ``out_valid``
     - output
     - 1
     - 1
     - out_valid
   * - ``plate_data``
     - input
     - 60
     - 60
     - plate_pixels[*]
   * - ``plate_ready``
     - output
     - 1
     - 1
     - plate_ready
   * - ``plate_sof``
     - input
     - 1
     - 1
     - u_plate_input.sof_q
   * - ``plate_sol``
     - input
     - 1
     - 1
     - u_plate_input.sol_q
   * - ``plate_valid``
     - input
     - 1
     - 3
     - in_ready, plate_ready, u_plate_input.valid_q
   * - ``vid_rst_n``
     - input
     - 1
     - 1
     - u_reset_sync.stage1_q

.. end of generated port table

Clocks and resets
-----------------

The chip balances every video block to an insertion delay of 350 ps with 80
ps of skew, measured from the ``vid_clk`` pin to every sink, macro clock pins
included. Port budgets count from the mean clock arrival at the registers, so
the chip's links close against the figures of the specification's limits
without retiming.

.. table:: ``vid_clk`` insertion over every sink, late arrivals (``checks/clock_tree.tcl`` on each final database)

   ======= ================================ ================================
   corner  frozen: min, mean, max (skew)    kit-update ECO: min, mean, max (skew)
   ======= ================================ ================================
   SS      212.6, 254.2, 288.3 ps (75.7)    224.7, 261.1, 284.2 ps (59.4)
   TT      162.1, 194.0, 218.4 ps (56.2)    171.3, 199.6, 217.4 ps (46.1)
   FF      133.2, 159.8, 179.7 ps (46.5)    140.1, 164.8, 180.8 ps (40.7)
   ======= ================================ ================================

The frozen figures are extracted from the database of commit 02fe3cb with the
stock rules, the ECO figures read the ECO's own SPEF (updated rules) on the
database of commit e33fd2a. The ECO rebalanced the tree (run record *Kit-update ECO*), so
its branches moved by up to 9 ps at SS. ``vid_clk`` must run while ``vid_rst_n`` is low, which must
last at least 4 vid_clk cycles. ``fab_rst_n`` is synchronous to ``fab_clk`` and
must last at least 2 fab_clk cycles. ``fab_clk`` runs at 400 MHz or slower. At
power-up, ``fab_rst_n`` must be sampled low at a rising edge of ``fab_clk``
before ``vid_rst_n`` is released.

Scan chains
-----------

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. ``scan_en`` selects
shift and ``test_mode`` bypasses the reset synchronizer; both must be held at
0 in functional operation. The shift mode's
constraints (``keyer_shift.sdc``) time the chains at 10 ns on either clock.
Both databases have the same chains; the ECO changed no scan flop.

.. table:: Scan chains (``checks/scan_shift/run.py`` on each final netlist)

   ========= ======== ================== ==============================
   chains    clock    length (flops)     scan_out relative to scan_in
   ========= ======== ================== ==============================
   0, 7      vid_clk  450 each           same polarity
   1 to 6,   vid_clk  451 each           inverted
   8 to 13
   14, 15    fab_clk  362 each           same polarity
   ========= ======== ================== ==============================

The SDFH scan flops have only an inverted output, so a chain with an odd count
of inversions delivers the complement of its shifted data. The check shifts a
pattern through all 16 chains of each netlist and compares it at the ports.

Power
-----

VDD and VSS are block pins on M8 and M9. The chip's bumps over the block sit
on the M9 straps at the positions below, in um from the die's lower left
corner. Sign-off feeds each rail at these points only.

.. table:: Bumps

   ======= ============================================== ===========================
   rail    x                                              y
   ======= ============================================== ===========================
   VDD     7.36, 50.56, 93.76, 136.96, 180.16, 223.36     22.5, 67.5, 112.5, 157.5
   VSS     25.76, 68.96, 112.16, 155.36, 198.56, 241.76   45.0, 90.0, 135.0
   ======= ============================================== ===========================

Sign-off adds the specification's 5.0 mW to each fakeram7_2048x39 and 4.0 mW
to each fakeram7_64x256, and counts 44.9 mW for the six macros on its workload
at TT, of 71.68 mW for the frozen database and 72.69 mW for the ECO database.
On that workload and at these bumps sign-off reads a static drop of 2.19% (VDD)
and 1.65% (VSS) on the frozen database, 2.06% and 1.61% on the ECO database.

The static drop inside the block stays under 3% of the supply on each rail.
The chip's own drop from the package to these bumps comes on top of it, so
the chip's budget for its grid is what is left of its own limit.

What the kit-update ECO changed
-------------------------------

The ECO database has the frozen outline, pins, pin order and macro places,
which sign-off's ``frozen`` check holds. It replaces the 6,353 banned cells
by cells of the same function (2,529 AND2 and OR2 helper gates added), resizes
55 cells of the ``vid_clk`` tree, and adds 103 repair buffers. 35 standard
cells of the frozen database moved, each named in the sign-off's ``[frozen]``
table. The last ECO stage routed one clock net again to keep a via clear of a
clock gate's own cut (a DRC fix, run record *Kit-update ECO*); it moved no
cell and left the views unchanged. Its views are written with the updated kit, whose wire capacitance is
10% higher on M1 to M4 and 5% on M5 to M7, so its clock-to-output times at the
ports are 4 to 8 ps longer than the frozen views' (``in_ready`` above). The
timing models and the abstract have the same pins as the frozen ones, which
``make handoff`` checks.


What release 1.1 changes
------------------------

Release 1.1 changes the resynchronization of the streams (*Illampu-KEY
interface*, Release 1.1) and the register port's view of the active flare
bank after a fabric reset (*Illampu-KEY interface*, Register map). It keeps
the ports, their names, widths, directions and clocks, the registers, the
STATUS bits, the throughput and the latency of 22 clocks of release 1.0, and
the crossings, with one synchronizer more from ``vid_clk`` to ``fab_clk``
for the active bank. It is built as a functional ECO of the kit-update ECO
database, so the outline, the macros and the pins stay where they are;
sign-off's ``frozen`` check holds them against that database, and ``make handoff-resync`` compares the 1.1 abstract and
timing models with the kit-update ones pin by pin, as ``make handoff`` does
for the two 1.0 databases. ``make handoff-resync`` writes its views to
``build/handoff/resync/`` and ``make handoff-views-resync`` keeps them in
``views/resync/``. Both have run on the 1.1.1 database that ``make resync``
built from commit 181ad12 (run record *Resynchronization ECO*): its views
give the same 351 signal pins, 2 supply pins and 353 model pins a corner as
the kit-update views, in name, direction, edge, order and shape.

The clock-to-output of ``in_ready``, whose logic the patch changed, from
``vid_clk`` at the smallest load of the models' tables (1.44 fF), in ps:

.. code-block:: text

                   kit-update views    1.1.1 views
   SS rise / fall   262.96 / 264.32    261.77 / 262.70
   FF rise / fall   147.62 / 148.32    146.79 / 147.76

What the chip sees differently:

- ``in_ready`` is no longer held at 0 through a resynchronization. The video
  is accepted and discarded until the plate has kept a start-of-frame line,
  with one hold of up to a plate line while the plate fills buffer 0. A
  frame-buffer engine a line ahead of the video is never left waiting for a
  video line.
- ``plate_ready`` stays 0 once the plate holds a complete start-of-frame line
  and the next one, until the video reaches a start-of-frame. An engine that
  waits for ``plate_ready`` during that time waits up to a video frame.
- A plate source that stops, or delivers a line at about a quarter of the
  transfer rate or less while the video offers a transfer in every cycle,
  ends the video's wait at ``4 W`` refused video edges with ``PLATE_ERROR``
  and a resynchronization; at a third of the rate it does not (*Illampu-KEY
  specification*, Waiting for a plate line). Software that treats
  ``PLATE_ERROR`` as a marker error need not change.
- After a fabric reset, ACTIVE_BANK and the bank that a restore brings back
  follow the bank that the video reads, so a swap still moves the video to
  the bank that software has just written. A STATUS read in the first four
  ``fab_clk`` cycles after the fabric reset's release may give ACTIVE_BANK 0.
  In release 1.0, after a fabric reset while the video reads bank 1,
  ACTIVE_BANK names the other bank and the next restore puts the video on
  it.
- An update that a plate start-of-frame captured just before a fabric reset
  still takes effect at the video's next start-of-frame, swap included, and
  ACTIVE_BANK follows it. An update that software requests after the reset
  stays pending in CONTROL until a later plate start-of-frame captures it.
  Coefficient writes made while such a swap waits are answered OKAY and land
  in the bank that it makes active (*Illampu-KEY design review*, DR-27), so
  after a fabric reset software should write the settings, request an update
  and wait for CONTROL to read 0 before it writes coefficients. In release
  1.0, and in the release 1.1 database of commit 6a57875, the earlier update
  acknowledges the later one, whose settings and swap are lost.
- The scan chains change in length, one also in polarity: the patch
  removes 15 ``vid_clk`` registers and adds 18, and adds four ``fab_clk``
  registers (the active bank's synchronizer and ``set_moves_bank_q``), each
  new one stitched after the nearest register of its clock.
  ``checks/scan_shift/run.py`` on the 1.1.1 netlist (database of commit
  181ad12) traced 7,043 scan flops in 16 chains and shifted a pattern through
  each:

  .. code-block:: text

     chains                       clock    length (flops)  scan_out relative to scan_in
     0, 7                         vid_clk  450 each        same polarity
     1 to 3, 8 to 13              vid_clk  451 each        inverted
     4                            vid_clk  441             inverted (1.0: 451)
     5                            vid_clk  454             same polarity (1.0: inverted)
     6                            vid_clk  461             inverted (1.0: 451)
     14                           fab_clk  362             same polarity
     15                           fab_clk  366             same polarity (1.0: 362)
