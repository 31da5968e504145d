Delay cells and area after release 1.0
======================================

Release 1.0 left the bank at 55.1% utilization on its frozen outline, against the band of 50 to 54% from which
that outline was drawn. Synthesis gave 2,906 um2 of cells (52.0% with taps and the SRAM) and the layout added
270 um2, most of it delay cells. This record counts those cells by the paths they serve, gives each class the
hold window that calls for it, and follows the fixes that came from the count. The function, the RTL, the
interface and both outlines are those of release 1.0.

Census of release 1.0
---------------------

``make census`` times every delay cell (the ``HB`` cells) of each level's final database with the final
extraction, at FF and SS with the sign-off's budgets read after the extraction (``flow/census.tcl``). Each cell
takes the class of the worst hold path through it. The table gives the medians over each class: the clock
arrival at launch and capture, the hold time of the capturing pin, the hold slack, and the delay that the delay
cells on that path add. A launch of ``-`` is an input port, which the SDC launches at the mean clock arrival plus
the input minimum. ``hold`` counts the cells that a hold repair placed and ``rebuf`` those that the setup repair
took as buffers. Runs bank-31 and top-31, ps::

    vwb_bank            cells  um2   hold rebuf | FF launch capture hold slack added | SS launch capture hold slack added
    input_register        802  55.4   303    0  |       -    127.3   6.7  15.6  23.9 |       -    222.6  10.0  21.8  47.8
    output_port           635  37.0   635    0  |   118.3    126.0  25.0  26.0  26.0 |   205.3    220.7  25.0  80.3  51.0
    other                 343  20.0   242  100  |   114.5    128.7   6.9  20.3  11.2 |   200.3    224.0   9.5  52.1  21.7
    sram_write_data       207  13.8   199    8  |   112.7    120.5  50.0  37.5  38.9 |   197.6    213.2  50.0 123.5  77.0
    shift                 206  12.1   195    3  |   115.6    127.8   7.8  24.2  15.8 |   201.6    221.6  12.9  58.8  31.2
    sram_address_control    1   0.1     0    1  |   117.1    120.5  50.0  95.4  37.8 |   196.4    213.2  50.0 224.3  74.5
    all delay cells      2194 138.3;  port buffers 148, 10.8 um2;  clock buffers 256, 40.1 um2

    kalix_vwb           cells  um2   hold rebuf | FF launch capture hold slack added | SS launch capture hold slack added
    top_input            4258 293.4  3729    6  |       -    279.0   4.1  42.4  90.4 |   407.7    440.3  -9.0 110.5 169.4
    shift                1569  92.3  1523   16  |   257.8    277.5   4.5  26.3  15.1 |   408.2    440.6   7.4  62.4  30.2
    other                1217  71.0  1102  112  |   258.7    278.6   4.2  29.4  17.2 |   408.7    440.7   3.5  69.8  32.9
    register_fed_by_bank 1212  70.7    19 1109  |       -    269.2   4.0 150.2  28.2 |   407.3    441.0   3.4 290.2  53.1
    bank_input            258  15.0     0  253  |   251.1    136.5  99.5 168.4  28.3 |   409.4    214.3 170.2 308.4  54.7
    top_output              9   0.5     2    2  |   253.8    272.1   0.0  63.2  38.2 |   405.0    436.6   0.0 126.2  73.9
    all delay cells      8528 543.3;  port buffers 24, 1.9 um2;  clock buffers 1266, 424.1 um2

The release record counted 6,381 delay cells at the top. The census counts every ``HB`` cell, 8,528, of which
about 1,500 are buffers of the setup repair and the input buffering, not hold cells.

What the classes show:

- Bank inputs. The registers at input pins are clocked 2 ps after the bank's mean at FF, and their data comes
  20 ps after it (input minimum). With the hold time, 8 ps of uncertainty and the derates, the median input
  needs about 13 ps beyond its port buffer. The hold repair swapped 499 port buffers for ``HB1`` cells and added
  303 more, 24 ps on the median, 16 ps past hold.
- Bank outputs. Each output leaves a flop's QN through an inverter, and the top asks it to stay 25 ps past the
  bank's mean (output minimum of -25 ps). One ``HB1`` per output stands between the inverter and the pin. It is
  the port's buffer too, and smaller than the ``BUFx2`` that it replaces, so this class costs no area.
- SRAM write data. The SRAM was clocked 4 ps before the mean and the queue lines that launch its write data
  13 ps before it at FF, so the SRAM's 50 ps input hold took one delay cell on most of its 256 data pins.
- Top inputs. 3,981 of the 4,258 cells sit between ``st_data`` and the ingress entries. The entry registers
  hang behind clock gates and are clocked 44 ps after the reference register of the input budgets at FF, and
  each ``st_data`` bit feeds four entries, each padded on its own after its entry's multiplexer: 84 to 98 ps on
  the bit traced, where 40 ps more than the hold needed was left at FF. The route stage added 1,777 of them and
  the ECO 512, over the 1,969 of the clock-tree stage.
- Top registers fed by the banks and bank inputs. Nearly all are buffers of the setup repair (1,109 and 253);
  the top's hold repair did not pad the banks' boundary.

Fixes
-----

Each fix was judged on the routed bank (runs bank-32 to bank-41), by utilization, delay cells and hold and setup
on the flow's extraction:

=======  ==========================================  ======  ========  =======  ======  ============  ==========
run      change                                      cells   cell um2  util.    delay   setup SS ps   hold SS /
                                                                                cells                 FF ps
=======  ==========================================  ======  ========  =======  ======  ============  ==========
bank-31  release 1.0                                 18,490  3,175.8   55.1%    2,194   +81.6         +4.6 / +6.1
bank-32  power recovery on slack, before hold        18,510  3,173.6   55.1%    2,177   +81.5         +5.1 / +6.2
bank-33  SRAM clocked two levels up                  18,407  3,166.5   55.0%    2,200   +78.6         +1.8 / +4.4
bank-34  synthesis and layout with the xp sizes      19,505  3,052.2   53.7%    2,852   +80.9         +17.0 / +8.8
bank-35  input minimum 30 ps                         18,339  3,161.1   54.9%    2,066   +84.9         +4.3 / +5.0
bank-36  32, 33 and 34 together                      19,229  3,031.7   53.4%    2,423   +70.2         +18.1 / +9.9
bank-39  36 and a delay cell as each input's buffer  18,687  2,993.4   53.0%    2,209   +61.2         +11.5 / +4.4
bank-40  39, hold before the route on misses only    18,201  2,962.6   52.6%    1,720   +66.2         +7.0 / +4.8
bank-41  40, route hold margin 3 ps                  17,958  2,948.4   52.5%    1,477   +66.9         +3.4 / +2.1
=======  ==========================================  ======  ========  =======  ======  ============  ==========

- Synthesis for area. The bank's cells had been kept to the x1 size and up, as the platform bars the xp and
  x1p sizes. With them, synthesis gives 2,738 um2 in place of 2,906 (bank-34), and the routed bank passes every
  check of the sign-off (run bank-42 below). The top keeps the bar: it has room, and its long wires want the
  stronger cells.
- SRAM clock. The window of the SRAM's pins is derived in the specification (section Bank clock tree): the
  write data missed hold by 17.9 ps at FF without delay cells, and the address kept 123.3 ps of setup at SS.
  Hung two levels up its branch the SRAM is clocked 33 ps ahead of the mean at SS and 20 ps at FF, and its 208
  delay cells fall to 23, all of them buffers of the setup repair.
- Bank input registers. Two ways of clocking them a buffer earlier both clocked them later at placement: a copy
  of each leaf buffer one level up gave +8 ps (bank-37), and the net above the leaf +31 ps (bank-38), since the
  nets higher in the tree are long and loaded. Neither was routed. The input's port buffer became a delay cell
  (``HB2xp67``, the size of a ``BUFx2``), which gives about 19 ps at FF against the 13 ps needed.
- Hold margins. Before the route the hold repair works on the placement's estimates and now mends real misses
  only; with 5 ps there, the input registers ended 17 ps past hold on the median (bank-39). The route stage keeps
  its 6 ps: at 3 ps the bank held only +3.4 and +2.1 ps (bank-41), too thin for flat timing.
- Power recovery. Making cells on slack smaller before the hold repair changed little on its own (bank-32) and
  took about 20 um2 with the others (bank-34 to bank-36). It stays.
- Input minimum 30 ps (bank-35) took 0.2% off the bank but moves the delay to the top, eight copies over. It
  was dropped.

At the top (runs top-32 to top-38, on the views of bank-42):

======  ===========================================  ======  ========  =====  ===========  =============
run     change                                       cells   cell um2  delay  setup SS ps  hold SS / FF
                                                                       cells               ps
======  ===========================================  ======  ========  =====  ===========  =============
top-31  release 1.0                                  43,191  6,546     8,528  +44.6        +32.5 / +12.4
top-34  input delay at the pins, delay cells barred  41,136  6,431.9   5,099  +39.0        +34.5 / +12.5
        outside the hold repairs, no edge rows
top-36  34, chains in the tree's walk order, ECO     40,580  6,426.7   -      +43.9        +32.2 / +12.5
        split buffers
top-37  36, ECO hold margin 8 ps                     40,067  6,396.7   -      +43.9        +32.1 / +10.6
top-38  36, hold repairs after the tree pad only     38,071  6,281.0   1,572  +43.4        +14.1 / +10.1
        the ends under their margin
======  ===========================================  ======  ========  =====  ===========  =============

Cells and area of top-31 are the sign-off's placed cells; the others are the flow's count of cells without
taps, fill and banks, on the flow's extraction. Delay cells are the census's (``make census``).

- Input delay at the pins (``flow/top/port_delay.tcl``). Each input that misses hold after the tree gets its
  delay once, behind the cell that its pin meets, where all its registers share it, before the repair mends
  what is left on each path. On the views of the new bank it padded 502 inputs, and the inputs that missed hold
  fell from 1,004 to 470 at FF (worst -38.4 to -10.4 ps) and from 1,004 to 20 at SS (-53.6 to -3.1 ps). The
  ``st_data`` bits now take one delay cell each at the pin in place of one after each of four entries'
  multiplexers.
- Delay cells as buffers. The setup repair and the slew repair took ``HB1`` cells as buffers, 1,500 of them at
  release 1.0. In run top-33 four of these drove long wires past their slew limit once extracted, and the ECO
  had no stronger cell of their kind. The delay cells are now barred except in the hold repairs, as in the bank.
- Edge rows. The column's first and last rows are gone (``flow/top/floorplan.tcl``), so no rail lies on the
  die's edge and the M5 straps end 0.517 um inside it, where they reached 23 nm past it. The hand-off check now
  holds every shape of the LEF and the GDS to the outline.
- Shift paths. A shift path between two leaves is timed with the derates on every buffer that the leaves do not
  share, about 25 ps at FF under leaves 250 ps deep. The chains now visit the leaves in the order of a walk down
  the tree (``flow/top/scan_order.tcl``), the latest-clocked child of a buffer first, so that neighbours hang on
  one buffer and a path that starts on a later clock needs no delay: 1,463 of 7,447 neighbours sit on different
  leaves, and the shift class fell from 1,569 delay cells to 120.
- Hold repair in hand. The router's hold repair also pads ends that already meet its margin, to keep slack in
  hand: in run top-35 the route stage placed 1,063 delay cells for 74 ends under its 10 ps margin, and the ECO
  1,543 for 7 ends under its 10 ps (top-36); with its margin at 8 ps, where no end was under it, the ECO still
  placed 1,030 (top-37). Both repairs after the tree now pad only the ends under their margin
  (``-hold_missed_only``): 75 and 22 delay cells (top-38). Hold at FF ends on the margin, +10.1 ps by the flow's
  extraction, where release 1.0 kept +12.4 ps at sign-off.
- Slew on extracted wires. Each run left a few nets over their slew limit once extracted, six in top-34 up to
  30 ps over, on bank output pins with no stronger size. The ECO now splits such a net with a ``BUFx4f`` beside
  its driver (two nets in top-38), and makes other drivers stronger as before; no net is over its limit after
  it.
- Power recovery after the route stage's setup repair resized no cell (top-35): that repair already sizes every
  cell for slack and area before the detailed route. It was not kept at the top.

Before and after
----------------

Release 1.0 (runs bank-31 and top-31) against release 1.1 (runs bank-43 and top-39), both built by one
``make signoff`` in a clean clone. Cells, area, power and slack are the sign-off's. Delay cells and clock
buffers are the census's; release 1.0's come from its own databases, release 1.1's from those of runs bank-42
and top-38, whose every stage figure release 1.1 repeats. Standard-cell leakage at the typical corner comes
from ``make census`` (``flow/leakage.tcl``); for release 1.0 its flow was run again from commit 78d9a54 (runs
bank-44 and top-41, to the same cells and slack). The idle ratio is of the whole design.

==============================  ===========  ===========  =============  ===========
figure                          bank 1.0     bank 1.1     top 1.0        top 1.1
==============================  ===========  ===========  =============  ===========
placed cells                    18,490       18,201       43,191         38,071
delay cells                     2,194        1,720        8,528          1,572
clock buffers                   256          256          1,266          1,251
cell area (um2)                 3,175.8      2,962.6      6,546          6,281
utilization                     55.1%        52.6%        -              -
standard-cell leakage, TT (uW)  24.2         21.0         70.5           80.0
full-load power, TT (mW)        12.06        11.85        129.5          128.1
idle power over full load       8.83%        8.91%        (design)       (design)
setup slack at SS (ps)          +83.7        +67.6        +44.6          +41.6
hold slack at SS / FF (ps)      +4.6 / +4.9  +7.7 / +4.6  +32.5 / +12.4  +8.0 / +7.8
==============================  ===========  ===========  =============  ===========

Over the design, eight banks and the top, the delay cells fell from 26,080 to 15,332 and the standard-cell
leakage from 264 to 248 uW. The top's leakage rose by 9.5 uW: its SLVT cells rose from 460 to 1,180 once the
setup repair could no longer take delay cells as buffers. Release 1.0's idle ratio was read without the
boundary nets whole; release 1.1's reads them whole.

Delay cells by class after the recovery (runs bank-42 and top-38, ps)::

    vwb_bank            cells  um2   hold rebuf | FF launch capture hold slack added | SS launch capture hold slack added
    input_register        863  60.2   235    0  |       -    130.3   6.5  15.0  29.8 |       -    225.9   9.4  27.4  59.6
    output_port           493  29.5   493    0  |   117.1    127.8  25.0  19.4  12.0 |   207.5    223.8  25.0  71.3  23.5
    other                 237  13.8     3  232  |   120.5    128.8   4.6  76.7  30.0 |   208.1    224.7   6.1 161.6  60.7
    shift                  80   4.8    60    7  |   118.0    130.6   7.8  18.6  14.6 |   206.5    226.0  12.6  52.6  29.2
    sram_write_data        44   2.6     0   44  |   116.7    104.7  50.0 183.6  34.8 |   202.3    185.5  50.0 397.9  68.2
    sram_address_control    3   0.2     0    3  |   116.4    104.7  50.0  52.4  32.4 |   203.3    185.5  50.0 157.2  63.9
    all delay cells      1720 111.0;  port buffers 15, 1.1 um2;  clock buffers 256, 40.7 um2

    kalix_vwb           cells  um2   hold rebuf | FF launch capture hold slack added | SS launch capture hold slack added
    top_input            1296  97.0   784    2  |       -    271.1   3.9  18.8  49.4 |       -    432.5   1.8  52.2  91.1
    other                 155   9.2   155    0  |   251.4    272.1   4.2  19.6  13.0 |   400.8    434.1   3.6  53.3  25.2
    shift                 120   7.1   120    0  |   251.4    271.7   4.5  20.4  13.6 |   399.7    434.0   7.6  50.2  27.2
    register_fed_by_bank    1   0.1     1    0  |       -    270.7   5.7  26.7  11.7 |       -    434.7   7.7  91.2  22.5
    all delay cells      1572 113.4;  port buffers 37, 2.7 um2;  clock buffers 1251, 425.4 um2

The bank's input registers are now its largest class: the 628 of its 863 cells that no repair placed are the
inputs' port buffers, each a delay cell in place of a ``BUFx2`` of the same size, and the SRAM's classes fell
from 208 cells to 47, none of them padding for hold. At the top the ``st_data`` inputs keep most of the delay cells, one at each pin that
misses hold and the rest where the four entries of a bit still differ.

What was not done
-----------------

- The bank's input registers keep their place in the tree; the early clock that the window allows was not
  built (two tries, bank-37 and bank-38).
- The top's power recovery was tried (top-35) and did nothing; the bank keeps it at the tree, where it took
  116 cells down a size.
- The bank's route stage still pads ends in hand (754 delay cells for 292 ends under its 6 ps margin in
  bank-42). It was left so: the bank is inside its band, and its hold at FF (+4.8 ps by the flow) has little
  room to give; with padding only under the margin, every end that needed it would sit at the 6 ps margin.
