Cells and power of release 1.0 by origin
========================================

Release 1.0 (commit ee330ab, built by run 013) places 66,128 cells with 990,807 um2 of cell
area, where synthesis gave 43,034 cells and 656,059 um2. This run finds where each of the
other cells came from, what the cells draw on the sign-off workload, which nets took the buffers
of the timing-driven global placement, and how often the enable registers' clocks run. It builds
nothing. Every figure comes from the build folder of run 013, read only, and from one new global
placement described below.

Method
------

``flow/breakdown.tcl`` runs in the place-and-route tool as every stage script does
(``$(PNR_RUN)`` of the make include in ``tools/``), with two threads::

    BREAKDOWN_INPUT=<run 013 build> BREAKDOWN_OUTPUT=<folder> $(PNR_RUN) flow/breakdown.tcl
    python3 flow/breakdown.py <run 013 build> <folder>

The Tcl script reads the database of every stage from the floorplan to the route and writes
each one's instances with master, type and area, the nets of the global placement, and the
clock port of every scan register. It then repeats the global placement stage on ``pdn.odb``
with the same settings and scan stitching, but with ``global_placement -timing_driven
-keep_resize_below_overflow 0``, which leaves the netlist alone. On that placement it runs
``estimate_parasitics -placement`` and ``report_check_types -max_slew -max_capacitance
-max_fanout -violators`` at the slow corner, and the slew report once more with the block's slew
limit lowered to four fifths. It took 31 s.

The Python script compares the instance sets of consecutive databases. A name that is new in a
stage belongs to the step of that stage that makes such names, and a master that changed on a
kept name is a resize. It prints the tables below and stops with an error where a new name
matches no step, a line of a report or log can't be read, or a total differs from sign-off's
figure. Fed a copy of ``instances.tsv`` without ten clock leaf buffers, it failed as it must
(``classes add to 162.623 mW, sign-off's power_mw is 162.888``).

Measured here are the cell counts and areas of the databases, the power and activity that
sign-off wrote for run 013, and the limit checks of the placement without the repair. The
judgement of which limit a repair buffer answered is an estimate (see the last section).

Cells and area by origin
------------------------

Each final cell is counted once, under the step that first gave it its name, with its final
master. The added column also counts cells that a later step removed.

=========================================  ======  ======  ==============  ======
origin                                     added   final   final area um2  area %
=========================================  ======  ======  ==============  ======
synthesis, buffers and inverters            3,236   2,895        13,500.4     1.4
synthesis, clock gates                         47      47         1,058.5     0.1
synthesis, logic                           22,420  21,588       199,998.1    20.2
synthesis, registers sdfrtp                   848     848        26,693.1     2.7
synthesis, registers sdfstp                     9       9           307.8     0.0
synthesis, registers sdfxtp                 6,720   6,720       178,085.8    18.0
synthesis, registers sedfxtp                9,752   9,752       355,121.8    35.8
synthesis, tie cells                            2       0             0.0     0.0
scan stitching                                  9       9            71.3     0.0
timing-driven placement, repair            16,822  16,182       100,580.2    10.2
port buffers                                  141     141           820.8     0.1
tie cells, one per load                        91      91           341.6     0.0
repair_design, first round                    706     703         7,928.9     0.8
repair_design, second round                    99      98           610.6     0.1
clock tree, gate copies                     2,838   2,838        63,916.3     6.5
clock tree, leaf buffers                      230     230         5,755.5     0.6
clock tree, macro leaf buffers                 16      16           120.1     0.0
clock tree, inverter levels                   680     680        11,528.6     1.2
clock tree, roots                               8       8           200.2     0.0
ring clock tree                                 5       5           125.1     0.0
clock tree stage, repair_design               598     598         9,152.5     0.9
clock tree stage, setup repair              1,149   1,149         7,254.5     0.7
clock tree stage, hold repair                 824     824         4,884.7     0.5
global route, repair_design                    39      39           168.9     0.0
global route, hold repair                     120     120           465.4     0.0
global route, antenna diodes                   50      50           125.1     0.0
global route, antenna repeaters and loads      25      25           252.7     0.0
route, repair_design                            5       5            28.8     0.0
route, hold repair                            379     379         1,435.1     0.1
route, tie cells                               29      29           108.9     0.0
route, buffers at block pins                   16      16            75.1     0.0
route, antenna diodes                          30      30            75.1     0.0
route, antenna loads                            4       4            15.0     0.0
total                                      67,947  66,128       990,806.5   100.0
=========================================  ======  ======  ==============  ======

Registers are listed by their final master, so the synthesis rows hold the scan swap's 108,423
um2 of growth. Scan stitching added the lockup latch and eight scan output gates. The clock tree
stage's setup repair made 18 buffers and 1,131 cells of restructured logic, and removed 1,496
cells: 832 cells of synthesis logic, 20 synthesis inverters and buffers, 640 buffers of the
placement repair and 4 of detail placement's repair. The global-route stage's setup repair only
resized cells.

Stage by stage, the additions, removals and resizes add up to each database's totals:

=====================  ======  ========  =======  ========  ====================  =========  ======  =============
stage                  added   area um2  removed  area um2  resized up/down/same  area um2   cells   cell area um2
=====================  ======  ========  =======  ========  ====================  =========  ======  =============
synthesis (floorplan)                                                                        43,034      656,059.2
scan_swap                   0       0.0        0       0.0             17329/0/0  108,422.7  43,034      764,481.9
pdn                         0       0.0        0       0.0                 0/0/0        0.0  43,034      764,481.9
global_place           16,831  95,870.7      321  -1,838.0          3715/1360/49    6,921.6  59,544      865,436.3
detail_place            1,037   7,215.7        2      -7.5             394/108/1      842.1  60,579      873,486.5
cts_tree                3,777  81,645.8        0       0.0                 0/0/0        0.0  64,356      955,132.3
cts                     2,571  21,043.9    1,496  -8,831.0         9117/3337/726   19,942.9  65,431      987,288.1
global_route              234     999.7        0       0.0            679/328/51      721.9  65,665      989,009.8
route                     463   1,737.9        0       0.0              39/21/11       58.8  66,128      990,806.5
=====================  ======  ========  =======  ========  ====================  =========  ======  =============

A resize counts as up where the new master has the larger drive strength, and as same where only
the cell family changed at the same drive (a buffer for a clock buffer, mostly).

The stage logs agree with the databases as follows:

=============================================  =========================================  ====================================
step                                           log                                        databases
=============================================  =========================================  ====================================
lockup latches (scan stitching)                                                        1                                     1
placement repair, area um2                                                     100,879.3                             100,884.3
port buffers                                                                         141                                   141
tie cells                                                                             91                                    91
repair_design buffers, first round                                                   706                                   706
repair_design buffers, second round                                                   99                                    99
detail_place resized (both rounds)                                                   571                                   503
clock gate copies                                                                   2838                                  2838
ring clock tree buffers                                                                5                                     5
clock tree stage, repair_design buffers                                              601                                   598
clock tree stage, setup repair buffers                                                18                                    18
clock tree stage, setup repair, all new cells                                                                             1149
clock tree stage, hold buffers                                                   2 + 822                                   824
clock tree stage resized (setup: up, down)     55 + 14217 (11613 up, 2604 down) + 1 + 20  13180 (9117 up, 3337 down, 726 same)
global route, repair_design buffers                                                   39                                    39
global route, hold buffers                                                      11 + 109                                   120
global route resized (setup: up, down)             22 + 1026 (719 up, 307 down) + 2 + 22      1058 (679 up, 328 down, 51 same)
global route, antenna diodes                                                          75                                    50
route, repair_design buffers                                                           5                                     5
route, hold buffers                                                                  379                                   379
route, antenna diodes                                                                 34                                    30
route resized                                                                         90                                    71
=============================================  =========================================  ====================================

- The two rounds of repair_design in detail placement share one name counter, and the databases
  can't tell them apart, so the first 706 numbers are taken as the first round. That row agrees
  with the log by construction.
- The logs count every resize, also of cells that the same stage added, resized twice or removed
  later. The databases see one change per kept cell. The sizer's own split at the clock tree
  stage is 11,613 up and 2,604 down, at global route 719 up and 307 down.
- Three of the 601 repair_design buffers of the clock tree stage were removed within the stage
  (their numbers are missing from ``cts.odb``).
- The hold rows of the clock tree and global-route stages each hold a few buffers (2 and 11) that
  the setup repair call inserted for hold.
- Of the 75 antenna diodes of the global-route stage and the 34 of the route stage, 25 and 4 gave
  way in the same stage to the 22 repeaters and 7 loads with an open output that the tables list.
  We read that, and the 29 tie cells and 16 buffers at block pins of the route stage, from the
  logs by hand. They agree with the databases.
- The placement repair's area, as the placer reports it, is 5 um2 below the databases' sum.

Power by class
--------------

From sign-off's ``power/instances.tsv`` of run 013 (typical corner, on the workload), with the
4 mW that the block's limits add for each SRAM:

==============================================  =======  ========  =======
class                                           cells    power mW  share %
==============================================  =======  ========  =======
registers, sedfxtp                                9,752     33.43     20.5
registers, sdfxtp                                 6,720     13.05      8.0
registers, sdfrtp                                   848      3.17      1.9
registers, sdfstp                                     9      0.01      0.0
registers, dlxtn                                      1      0.00      0.0
clock gates, RTL                                     47      0.19      0.1
clock gates, copies                               2,838     18.91     11.6
clock tree buffers and inverters                    934     19.32     11.9
ring clock tree buffers                               5      0.03      0.0
data buffers and inverters                       22,297     10.72      6.6
of these, clkbuf, clkinv and clkdlybuf masters    4,585      2.36      1.4
of these, delay cells                               303      0.10      0.1
other logic                                      22,477      5.09      3.1
taps, fill, diodes and ties                     411,398      0.00      0.0
SRAMs, Liberty                                        8     26.97     16.6
SRAMs, added by sign-off                              8     32.00     19.6
total                                           477,342    162.89    100.0
==============================================  =======  ========  =======

The classes add up to sign-off's figures:

======================  =========  ====================  ======
sign-off figure         report mW  classes here          mW
======================  =========  ====================  ======
power_mw                   162.89                   all  162.89
clock_power_mw              38.45       gates and trees   38.45
sequential_power_mw         49.67             registers   49.67
combinational_power_mw      15.80  buffers, logic, taps   15.80
macro_power_mw              58.97                 SRAMs   58.97
======================  =========  ====================  ======

The clock network (RTL gates, gate copies and both trees) is 38.45 mW, and the registers are
49.67 mW, so the clock and what it drives make up more than half of the block's power. The 16,182
buffers of the placement repair that remain are part of the 10.72 mW of data buffers.

Nets that took the placement repair's buffers
---------------------------------------------

The timing-driven global placement added 16,822 buffers and inverters (``rebuffer*``) and
removed 321 synthesis inverters, for 100,879 um2 in all with its resizes. Tracing each buffer back through the buffers
before it to the pin that drove it gives 9,397 nets. In the placement without the repair those
nets were checked against the design's limits: Liberty's max_transition, max_capacitance and the
SRAM views' max_fanout of 4, and the SDC's ``set_max_transition 0.5``. The SDC sets no fan-out
limit. A net's kind is the first that fits, in the order of the second table: scan enable
(``scan_en``, or most loads on SCE pins), port, SRAM pin, register enable (most loads on DE
pins), clock gate enable, reset, high fanout (16 loads or more), long wire (400 um or more of
half perimeter), and the rest. A net belongs to the module of its driver. Where synthesis left the
driver unnamed, the net takes the module most common among the named cells on it or, failing
that, nearest to it through the logic.

=================  =====  =======  =====  ============  ====  ======  =========  =============  =========  =====
group              nets   buffers  slew   slew carried  load  fanout  any limit  their buffers  slew near  none
=================  =====  =======  =====  ============  ====  ======  =========  =============  =========  =====
u_select_l0        3,803    8,200    863           185   273       0        863          4,821        540  2,400
u_collapse         1,869    2,657    651           331   150       0        651          1,279        308    910
u_pyramid          1,664    2,154    539           185    25       0        539            827        343    782
u_select_l12       1,334    1,998    311            39    63       0        311            791        190    833
u_input              181      618     74             9    35       0         74            480         22     85
u_residual           237      391     41             2     3       0         41            125         63    133
u_in_buf1             75      286     11            10    73       0         75            286          0      0
u_in_buf0             78      260     11             8    74       0         75            253          0      3
u_sequencer           69      103     31            12     2       0         31             57          7     31
u_gauss_buf           32       64      8             8    27      24         32             64          0      0
ports                 10       40     10             7     7       0         10             40          0      0
u_ring_node           24       27      2             0     1       0          2              4          5     17
u_fused_l0_1          10       11      0             0     1       0          1              2          0      9
u_fused_l0_3           3        4      1             0     0       0          1              2          0      2
u_fused_l0_2           3        4      2             0     0       0          2              3          0      1
u_core_reset_sync      1        1      1             0     0       0          1              1          0      0
u_ring_bridge          1        1      0             0     0       0          0              0          0      1
u_fused_l12            1        1      0             0     0       0          0              0          0      1
u_fused_l0_0           1        1      0             0     0       0          0              0          0      1
u_ring_reset_sync      1        1      0             0     0       0          0              0          0      1
all                9,397   16,822  2,556           796   734      24      2,709          9,035      1,478  5,210
=================  =====  =======  =====  ============  ====  ======  =========  =============  =========  =====

=================  =====  =======  =====  ============  ====  ======  =========  =============  =========  =====
group              nets   buffers  slew   slew carried  load  fanout  any limit  their buffers  slew near  none
=================  =====  =======  =====  ============  ====  ======  =========  =============  =========  =====
short, low fanout  8,087    9,124  1,688           558     7       0      1,688          2,222      1,394  5,005
macro pin            517    2,030    319            26   410      24        472          1,973         10     35
scan enable            1    1,962      1             0     1       0          1          1,962          0      0
high fanout          368    1,619    140            50    12       0        140            812         68    160
register enable      212    1,295    212           135   206       0        212          1,295          0      0
long wire            133      437    129            19    89       0        129            431          1      3
port                  75      211     65             7     7       0         65            199          5      5
reset                  2      141      2             1     2       0          2            141          0      0
clock gate enable      2        3      0             0     0       0          0              0          0      2
all                9,397   16,822  2,556           796   734      24      2,709          9,035      1,478  5,210
=================  =====  =======  =====  ============  ====  ======  =========  =============  =========  =====

- Of the 9,397 buffered nets, 2,709 (with 9,035 buffers) broke a limit before the repair, and
  6,688 (with 7,787 buffers) broke none. Of the latter, 1,478 had a slew within a fifth of the
  limit, and 5,210 were farther from every limit, so their buffers served timing.
- Slew is the limit that most nets broke (2,556), then load (734). Fan-out broke only on 24
  read-data pins of the SRAM in ``u_gauss_buf``, whose view allows 4 loads where they had 5.
- The scan enable net, the two reset nets and the 212 register enable nets broke a limit, as did
  nearly all SRAM pin nets and long wires and most port nets. These buffers answered a limit.
- The 8,087 short nets with few loads took 9,124 buffers. Only 1,688 of them broke a limit, and
  558 of those inherited their slew from their driver's input, so a buffer further up would have
  served them too.
- In the whole placement without the repair, 2,997 of 46,640 nets broke a limit.

Enable registers
----------------

The sedfxtp registers by module, from ``activity/activity.tcl``. The enable duty is that of the
DE pin, and the clock share is the CLK pin's toggle rate over that of the register's clock port
(1.5e8 per second for ``clk``, 5.0e7 for ``ring_clk``). Both are weighted by each register's
power.

=============  =========  ========  =======  =============  ===============
module         registers  power mW  uW each  enable duty %  clock running %
=============  =========  ========  =======  =============  ===============
u_select_l0        5,148     22.75     4.42          52.69             96.9
u_select_l12       1,880      8.10     4.31          64.05             92.7
u_collapse         2,254      2.49     1.10           3.22             26.9
u_residual           448      0.04     0.08           0.95              1.8
u_ring_bridge          9      0.03     3.72           0.07            100.0
u_pyramid              8      0.01     1.28          54.42             26.1
u_ring_node            5      0.01     1.23           0.23            100.0
all                9,752     33.43     3.43          51.65             90.5
=============  =========  ========  =======  =============  ===============

The registers of ``u_select_l0`` and ``u_select_l12`` (31 mW together) have their clock running
in 97% and 93% of cycles while their enables are high in 53% and 64%. Their clock gates pass
nearly every edge, and the registers' own enable muxes do the holding. In ``u_collapse`` the
gates stop the clock in about three cycles of four, and the enables are high in 3%.

Not done, and where the figures are estimates
---------------------------------------------

- Which limit a buffer answered is judged on a placement that differs from the released one. The
  repair itself runs at overflows of 0.3 and 0.18, on the wires of that moment, while the limits
  here were read at the end of a placement that never had the buffers. A net near the limit could
  fall either way.
- Buffers counted as serving timing were not checked against the slack of their paths.
- Power is sign-off's, at the typical corner on one workload. The SRAMs' Liberty part rests on
  their typical-only views, and the 32 mW added for them is the limits' assumption, so the SRAM
  rows are estimates.
- Nothing was changed in the flow, and sign-off was not run again.
