Top register clock across corners (lab on round eco3)
=====================================================

Hand-run OpenROAD sessions (``flow/lab``), one corner each, on the layout and extraction of run 029 (round
``eco3``), loaded as sign-off loads the top: the partition's views of run 025, the committed functional SDC read
after the trial swaps, so that the port budgets pick their reference register on the changed tree.

The top's 3,388 ``clk`` registers hang below eleven taps. Their mean arrival (midway between early and late, as
sign-off's reference is picked) before any change, in ps:

::

   tap        0     1     2     3     4     5     6     7     8     9    10   mean
   registers 117   13   400   400   400   400   400   400   400   44   414
   SS      472.5 485.5 475.0 468.7 495.3 491.3 495.2 484.8 489.4 478.0 497.2  486.5
   FF      306.1 314.7 308.4 304.4 318.5 312.4 315.7 308.5 313.0 304.6 310.9  311.2

Flat timing (run 028) counts from the mean over every register of both levels: 488.8 ps at SS and 322.8 ps at FF.
On the same layout the top's views read the root-port completion-ready inputs' setup at SS 8.3 to 9.4 ps better,
and their hold at FF 11.9 to 12.0 ps worse, than flat timing:

::

   rp_cpl_ready of instance     0      1      2      3      4      5      6      7
   setup at SS, views        20.45  14.23  11.14  23.34  20.86  16.60  17.40  22.44
   setup at SS, flat         11.10   5.48   2.27  13.65  11.60   8.27   8.87  12.37   (rp inputs, run 028)
   hold at FF, views         -2.82  -6.65  -2.33  -2.42  -3.02  -7.51  -6.44  -2.58
   hold at FF, flat           9.18   5.36   9.59   9.83   8.94   4.37   5.36   9.83   (rp inputs, run 028)

Trials on top of the base, tap by tap (each tap's change, SS and FF, in ps):

- every register-tree buffer (369, tap branches to leaves) swapped to SLVT: -35.5 to -40.9 at SS, -10.1 to -12.0 at
  FF (mean -39.0 and -11.4);
- only the chains, taps and branches to SLVT: mean -6.7 at FF;
- then one chain cell replaced by an SLVT delay cell: ``HB1xp67`` to ``HB4xp67`` add 9.6 to 65.8 ps at SS and
  5.6 to 38.9 ps at FF, depending on the cell's load; ``BUFx2`` in place of a chain's last cell changes little.

The choice (``TOP_ECO4_SWAPS`` in the Makefile), every register-tree buffer in SLVT and these delay cells, measured
together:

::

   tap           0      1      2      3      4      5      6      7      8      9     10   mean
   cells      c2=HB4 c6=HB3 c2=HB4 c1=HB4 c1=HB4 c1=HB4 c2=HB4 c3=HB2 c4=HB2 c4=HB4 c3=HB1
              c1=HB2                                   c1=HB2               c1=HB2
   SS        481.6  488.0  475.3  470.9  496.8  490.2  503.4  486.5  491.9  479.8  501.4  489.2
   FF        319.0  326.3  317.7  313.6  328.2  321.1  328.7  317.9  322.8  314.8  320.3  321.1

   rp_cpl_ready of instance     0      1      2      3      4      5      6      7
   setup at SS, views        18.65  12.40   9.32  21.54  19.06  14.77  15.58  20.63
   hold at FF, views          7.38   3.56   7.88   7.77   7.17   2.71   3.77   7.62

With the choice, no endpoint misses hold at FF on the views; the worst is 0.81 ps on the scan input of
``u_arbiter/gen_port[2].u_walk_req_stage/out_data[52]``, whose launching and capturing taps moved apart, and 1,360
endpoints are within 15 ps. Setup at SS: the worst is 9.32 ps, on ``rp2_cpl_ready``; no other endpoint is within 15 ps.
These figures are from the extraction before the round, with the delay cells' nets as routed for the cells they
replace; the ECO round (``make top-eco4``) reroutes those nets, and its sign-off gives the final figures.
