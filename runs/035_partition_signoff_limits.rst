Partition sign-off against the present limits
=============================================

The partition's last full sign-off (run 020) was made before the limits gained the outline frozen at RTL freeze as
a goal on ``die_area_um2``. ``signoff run signoff/iotlb_partition.toml -j 6`` was run again on the same database
(round ``eco2``, unchanged since run 020), with the present limits and an empty ``signoff/pending``, 20 minutes:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  placement    4 of 4 items passed, 68 s
   PASS  crossings    2 of 2 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  lvs          7 of 7 items passed, 176 s
   PASS  bench        15 of 15 items passed, 263 s
   PASS  parasitics   3 of 3 items passed, 321 s
   PASS  electrical   13 of 13 items passed, 321 s
   PASS  slack        36 of 36 items passed, 322 s
   PASS  corners      11 of 11 items passed, 322 s
   PASS  grid         7 of 7 items passed, 488 s
   PASS  coverage     3 of 3 items passed, 523 s
   PASS  exceptions   3 of 3 items passed, 636 s
   PASS  constrained  19 of 19 items passed, 636 s
   PASS  clocks       10 of 10 items passed, 636 s
   PASS  sdc          20 of 20 items passed, 636 s
   PASS  power        3 of 3 items passed, 735 s
   PASS  routing      6 of 6 items passed, 918 s
   PASS  macros       15 of 15 items passed, 956 s
   PASS  ir           2 of 2 items passed, 978 s
   PASS  drc          3 of 3 items passed, 1038 s
   PASS  gatesim      24 of 24 items passed, 1044 s
   PASS  rtl          7 of 7 items passed, 1063 s
   PASS  mutants      2 of 2 items passed, 1092 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS iotlb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iotlb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The new goal reads ``die_area_um2``: 22748 (at most 22750). Setup at SS is +2.8 ps, hold at FF +3.2 ps, IR drop
0.66%, 43,114 placed cells, as in run 020.
