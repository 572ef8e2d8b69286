Top: holding the clock trunk through the ECOs' detailed router
==============================================================

Run 041's top failed sign-off on one M6 spacing marker at the trunk's root buffer: the ECO round's detailed router
had rerouted the west end of ``clktrunk_root_net`` 57.7 nm corner to corner from the M6 stub of
``clktrunk_entry_net``, where the kit asks 72 nm (101 nm in the base layout). This run makes the top's ECOs hold
the trunk's kept wires through the router and tries the change on run 041's build (commit 864a41b's layouts,
``/var/cache/timmins-rel2``): the partition's ``final`` views, the top's ``base`` layout and its extraction.
Each trial is the ECO round of ``make signoff`` (``make top-eco`` with the settings of ``top-eco-round``) into a
variant of its own, from run 041's ``base``.

Wires made FIXED (6476225)
--------------------------

The first form re-encoded each kept trunk wire with the wire type FIXED before the router and ROUTED after it.
A clean ``make signoff`` of 6476225 was started at 16:57 UTC beside the trial and stopped at 18:00, during the
partition's final report, once the trial had shown that the form does not work.

The trial (``ecot``, 8 threads, 51 min) held three nets: ``clk``, ``clktrunk_root_net`` and
``clktrunk_entry_net``; the trunk balance resized the four column buffers (BUFx24 to BUFx8, BUFx16f, BUFx12f and
BUFx8, as in run 041), so the ECO routes the half and column nets again. The router's violation counts ran exactly
as in run 041's round (7,238, 697, 349, 59, 55, 54, 54, 0), and the ECO's own check reported::

    [WARNING FLW-1173] Trunk nets changed by the router although held FIXED: clktrunk_root_net
    [INFO FLW-1175] Trunk nets unchanged by the router and ROUTED again: 2 of 3

The root net's DEF came out identical to run 041's round (same MD5), with its west M6 wire ending at x = 444.588
um as there, so the marker would have come back. The entry net kept its base wiring (run 041's round had changed
its via flags). A public copy of the router's source rips up every net near a violation without looking at the
wire type (its ``canRipup`` test skips fixed nets, its rip-up from markers does not); the installed build's source
was not read.

Special nets (68c770e, 3819a42, 5aba41f)
----------------------------------------

The second form makes each kept trunk net special for the router (``flow/scripts/net_hold.tcl``): the net gets
special wires of exactly its own shapes, segments and vias from the wire's paths and patches from the DEF, so the
router routes every other net around them, never routes a special net and reads none of its regular wire.

.. list-table::
   :header-rows: 1

   * - Trial (``ecot2``, 12 threads)
     - Result
   * - 68c770e
     - stopped in the router's guide step: ``[ERROR DRT-0218] Guide is not connected to design for net clk``,
       after three ``DRT-0216 Pin PIN/clk not covered by guide`` warnings. The global router still wrote guides
       for the held nets. Fix (3819a42): the held nets' guides are removed before the detailed router.
   * - 3819a42
     - routed to 0 violations (7,101, 873, 466, 61, 53, 53, 0), then ``FLW-1172``: all three held nets changed,
       and the routed-design check stopped the ECO (``FLW-1115``, unrouted nets); the held nets had come out of
       the router without their regular wires (none is unrouted once they are written again, below). Fix
       (5aba41f): each held wire is captured before the router (its operations, with the extensions and patches
       that this command language's decoder does not give read from the DEF and matched point by point) and
       written again when the special wires are removed.
   * - 5aba41f
     - routed to 0 violations in the same sequence, ``[INFO FLW-1173] Trunk nets unchanged through the router: 3
       of 3``, ECO complete in 31 min (router 23.5 min, 24.2 GB peak); final report: setup +15.71 ps, 2 slew
       pins open (run 041's round: +17.29 ps and 2)

Before the trials the capture and rewrite were run on run 041's base top with the router replaced by a stub that
removes every special net's regular wire: the nine trunk nets were held and released, and the DEF written
afterwards was byte-identical to the one written before. The same stub changing one held net's wire instead made
the ECO report ``[WARNING FLW-1172] Trunk nets changed through the router although held: clktrunk_col0_net`` and
``8 of 9`` unchanged, so the check is seen to fail.

The round's layout with the held trunk passes sign-off's routing check on its own (``signoff run ... -D
variant=ecot2 --only routing``, 1,054 s)::

    PASS  routing      6 of 6 items passed, 1054 s

with 0 violations, 0 shorts and 0 of 31,777 signal nets open; the marker of run 041 is gone.

Post-route stage
----------------

``scripts/top_post_route.sh`` from the held round ``ecot2`` into ``postt2`` and ``finalt2``, with the settings of
``make signoff``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - only the changed nets routed again (18 nets), trunk held (5aba41f)
     - ``[ERROR DRT-1231] Pin u_arbiter/gen_port\[4\].u_prq_req_stage/out_data\[10\]$_DFFE_PN_/SE does not
       have access point`` after the router's first iteration (469 violations). The flop stands at (476.4, 120.7)
       um, 30 um below the trunk's line and 32 um east of the root buffer, not beside a held wire.
   * - the same with the trunk not held (``TOP_ECO_TRUNK_HOLD=0``, c9decc8)
     - the same error on the same pin, so the hold in this stage is not its cause; run 022's second round had
       stopped the same way on a scan-enable pin in the arbiter when it routed only the changed nets
   * - every signal net routed again (31,222 wires), trunk held (6238ea9)
     - routed to 0 violations (7,053, 864, 567, 57, 53, 53, 0; router 22.3 min, 23.7 GB peak),
       ``Trunk nets unchanged through the router: 9 of 9``; final report setup +14.07 ps, no slew, capacitance
       or fanout violation (run 041's first pass: +12.27 ps and none), so no second pass

So the post-route stage of ``make signoff`` now routes every signal net again, as the round does, and holds the
trunk (6238ea9).

Sign-off on the trial's final layout
------------------------------------

Sign-off's routing, slack and electrical checks ran on the trial's final layout (``signoff run
signoff/timmins_iotlb.toml -D variant=finalt2 -D partition_variant=final --only routing,electrical,slack -j 8``,
32 min)::

    PASS  slack        30 of 30 items passed, 1033 s
    PASS  electrical   13 of 13 items passed, 1033 s
    PASS  routing      6 of 6 items passed, 1897 s

.. list-table:: The top's final layout, run 041 and the trial (sign-off)
   :header-rows: 1

   * - Figure
     - Run 041 (``final``)
     - Trial (``finalt2``)
   * - ``routing``
     - FAIL, 1 violation (the trunk marker)
     - PASS, 0 violations, 0 shorts, 0 of 31,794 signal nets open
   * - setup at SS, functional
     - +13.7 ps (``rp6_cpl_ready``)
     - +14.4 ps (``rp5_cpl_ready``)
   * - hold at FF, functional
     - +5.3 ps
     - +2.6 ps (into a scan input of ``u_arbiter/gen_port[3].u_prq_req_stage``)
   * - worst slew at SS
     - 311.1 ps (``place15492/A``)
     - 311.0 ps (the same pin), limit 320 ps
   * - wire length
     - 916,409 um
     - 916,666 um

Hold at FF is 2.7 ps thinner than in run 041; it still passes. The other checks of the top (DRC, LVS, IR drop,
equivalence, the bench and the rest) were not run on the trial's layout, and neither were flat timing, the hand-off
views nor the project's own checks. The trials ran on run 041's partition and top ``base``, which the stages
before the round do not change.

What is open
------------

No clean ``make signoff`` has run with the hold; Release 1.0 is not made. The stages before the top's ECO round do
not change with it, so a clean run of the commit that holds these scripts should reproduce run 041 up to the
round, and the trials above for the round and the post-route stage. The post-route stage routing every net again
may leave slew pins open after its coupling changes, which its second pass is there to catch; the trial needed
none.

