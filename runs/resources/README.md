# Resources per unit at 7ce9bac

`make unit-resources` synthesizes the whole design with Yosys, keeping the
hierarchy, and sums LUT4 (one per LUT4, two per CCU2C and per
TRELLIS_DPR16X4), DP16KD and MULT18X18D over the instances of each unit of
the requirements' resource table. The estimates are those of the
requirements for 256 beams. For 128 beams only the multiply-accumulate units
are scaled, by 16 of 32 units.

Both tables come from the run at 7ce9bac. The RTL changes after it are
simulation checks that synthesis does not read.

```
Resources per unit, 128 beams (Yosys, hierarchy kept; LUT4 with two per CCU2C and DPR16X4)

Unit                                                        LUT4     est   EBR   est MULT18    est  note
Front-end link receiver, deskew, framing, loss detection    1412    1800     2     4      0      0  
Element demodulation, decimating filter, trims              1641    4200    16    14     12     12  differs by more than half: LUT4
Weight store and range-zone sequencer                        323    1200    17    16      0      0  differs by more than half: LUT4
Multiply-accumulate units with snapshot buffers             3504   14400    16    16     48     48  differs by more than half: LUT4
Magnitude, gain, beam reorder                                315    2500     1     6      2      1  differs by more than half: LUT4, EBR, MULT18
Gigabit Ethernet, UDP, output buffer, register access       3627    5000    12    34      0      0  differs by more than half: EBR
SDRAM controller, capture and replay                           -    3800     -     8      -      0  not present (sdram_store)
Ping timing, trigger, register file, clock and reset        1151    2500     0     2      0      0  differs by more than half: LUT4, EBR
Other (top, shell and core glue, I/O cells)                  112       -     0     -      0      -  
Total                                                      12085            64           62       

6 units differ from their estimate by more than half

Resources per unit, 256 beams (Yosys, hierarchy kept; LUT4 with two per CCU2C and DPR16X4)

Unit                                                        LUT4     est   EBR   est MULT18    est  note
Front-end link receiver, deskew, framing, loss detection    1412    1800     2     4      0      0  
Element demodulation, decimating filter, trims              1641    4200    16    14     12     12  differs by more than half: LUT4
Weight store and range-zone sequencer                        324    1200    17    16      0      0  differs by more than half: LUT4
Multiply-accumulate units with snapshot buffers             7040   28800    32    32     96     96  differs by more than half: LUT4
Magnitude, gain, beam reorder                                321    2500     1     6      2      1  differs by more than half: LUT4, EBR, MULT18
Gigabit Ethernet, UDP, output buffer, register access       3628    5000    12    34      0      0  differs by more than half: EBR
SDRAM controller, capture and replay                           -    3800     -     8      -      0  not present (sdram_store)
Ping timing, trigger, register file, clock and reset        1151    2500     0     2      0      0  differs by more than half: LUT4, EBR
Other (top, shell and core glue, I/O cells)                  112       -     0     -      0      -  
Total                                                      15629            80          110       

6 units differ from their estimate by more than half
```

The EBR and MULT18 totals equal the packed counts of the full runs (64 and 62,
80 and 110). The LUT4 totals lie 5 to 7 % below the packed counts of the full
runs at 55a4c03 (12,779 and 16,710), because logic is not optimized across
the kept hierarchy and nextpnr adds cells while packing, so the per-unit LUT4
figures are estimates of the same kind.

Six units differ from their estimate by more than half. The LUT4 estimates of
conditioning, the weight store, the multiply-accumulate units, detection and
ping timing are two to eight times the measured figures. The
Ethernet unit uses 12 EBR of its 34, because readout has no share of the
output buffer yet. Ping timing, the register file and clock and reset use no
EBR of their 2. Detection uses 2 MULT18 against 1 and 1 EBR against 6. The
SDRAM store is not built, so its row is not present.
