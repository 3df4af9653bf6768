Run 021: post-route rounds rebuilt with the macro clock fix
===========================================================

The frozen design of run 019 had one open own target: the clock pin of ``perm_tag_way0`` came 13.3 ps ahead of the mean flop at SS, against 10 ps. Its post-route rounds also needed a second detailed route each, all stopped on ``[ERROR DRT-1231] Pin lookup_pipeline.core\[1\].response.ring\[76\]$_DFFE_PP_/SE does not have access point``. This run rebuilt ``build/flow`` from the routed database of run 019 (``7_route``, unchanged) with the flow of commit 296db58, at 12 threads: the three post-route rounds, fill and the final views. ``signoff run signoff/delphinium_mmu.toml -j 9 --out build/signoff/full`` then judged the final database, ``make own-checks`` ran beside it, and ``make paths`` reported the worst paths.

Macro clock pins
----------------

Each macro clock pin hangs on a BUFx12f of its own, fed from the parent of the nearest flop leaf, so it is a sibling of that leaf's driver. The flop leaves drive 10 to 20 sinks and a longer net, while the macro buffer drives one 25 fF pin, so a macro pin arrives earlier than the flops on its sibling leaves. Whether it ends up more than 10 ps ahead of the mean flop depends on how early its parent subtree sits inside the balance window of 20 ps, and the subtree balance does not look inside it, since the window holds a single sink. Three pins were over the limit in run 019, not one. The skew check names only the earliest. The figures come from a session on run 019's final database with the slow SPEF and no derates:

.. list-table::
   :header-rows: 1

   * - Macro clock pin
     - Arrival at SS (ps)
     - Ahead of the flop mean of 513.0 ps
     - Parent net
   * - ``perm_tag_way0``
     - 499.7
     - 13.3
     - ``clkbuf_4_14_0_lookup_pipeline.arbiter.clk``
   * - ``perm_tag_way1``
     - 500.5
     - 12.5
     - ``clkbuf_4_14_0_lookup_pipeline.arbiter.clk``
   * - ``tlb_tag_way3``
     - 501.0
     - 12.0
     - ``clkbuf_4_13_0_lookup_pipeline.arbiter.clk``

The post-route clock tuning now reads every macro pin's latency after the balance, on the extracted wires, and gives an early macro's buffer the next smaller size (BUFx8, BUFx6f, BUFx4), or a second stage where the pin would exceed 45 ps of slew, until the pin is within 4 ps of the mean flop. Round 1 took five buffers to BUFx8::

    macro clock: lookup_pipeline.permission_cache.perm_tag_way0.ram/clk 13.5 ps early, clkbuf_macro_..._perm_tag_way0_ram takes BUFx8_ASAP7_75t_L
    macro clock: lookup_pipeline.permission_cache.perm_tag_way1.ram/clk 12.7 ps early, clkbuf_macro_..._perm_tag_way1_ram takes BUFx8_ASAP7_75t_L
    macro clock: lookup_pipeline.tlb_array.tlb_tag_way1.ram/clk 4.2 ps early, clkbuf_macro_..._tlb_tag_way1_ram takes BUFx8_ASAP7_75t_L
    macro clock: lookup_pipeline.tlb_array.tlb_tag_way2.ram/clk 7.4 ps early, clkbuf_macro_..._tlb_tag_way2_ram takes BUFx8_ASAP7_75t_L
    macro clock: lookup_pipeline.tlb_array.tlb_tag_way3.ram/clk 12.9 ps early, clkbuf_macro_..._tlb_tag_way3_ram takes BUFx8_ASAP7_75t_L

The step of one size was 11 to 15 ps, so no pin needed a second stage. Round 2 changed none, and the earliest macro pin was then 2.1 ps after the mean.

DRT-1231
--------

The stop was traced on the databases written before the routes of run 019 (round 1) and of the first ECO run. The shapes at each named pin were read from the DEF of those databases, and one-iteration routes were run with single nets unrouted (``detailed_route -droute_end_iter 1``, 5 threads).

At ``ring[76]/SE`` (SDFHx1 at (58.644, 7.830) um, MX) the pin's own net ``net10518`` keeps its wire, which meets the pin only by a V2 at (59.841, 8.055) on the pin's M2 bar (58.855 to 59.873 um) and an M2 wire overlapping that bar. The access point that the database holds for the pin is an M1 point at (58.869, 7.983). Another net, ``net8442``, runs M2 and M3 over that point. No supply via or rail shape lies within the cell outside the M1 and M2 followpins. With ``net10518`` unrouted the first iteration passed the point where the route had stopped and ended with 304 markers. With ``net8442`` unrouted instead it stopped on the same pin at 60% of the first iteration. The access is thus lost to the pin's own old wire, whose contact the router cannot attach again, and not to a neighbour's wire, a rail via or the cell's site. In the ECO, ``hold11074/Y`` (BUFx2 in place of HB2xp67, MX) keeps ``net11072``, whose VIA12 at (135.675, 2.583) um lies on the substitute's Y bar but away from the pin's access point at (135.657, 2.475). Unrouting that net alone let the first iteration through, and the next iteration stopped on ``hold10951/Y``, the second substitute that the ECO route had named.

A check of every access point against its net's wire could not tell these pins apart: 132,004 of 208,860 access points are not met by their wire, and 20,164 pins are met only on another layer than their access point, 9,477 of them SE pins. The Tcl and Python interfaces of this OpenROAD version do not return a pin's full set of access points, so the cause could not be predicted from the database. Two fixes follow from it:

- The ECO routes every net of a substituted cell again (``eco/replace_banned.tcl``), since a substitute's access points are its own.
- The router's own contact on the ``ring[76]`` SE bar came back in every round of run 019. A round now starts with the pins that stopped the round before, and their nearby nets are routed afresh before the first attempt.

Round 1 still needed a second attempt. Rounds 2 and 3 routed at the first attempt.

Flow
----

::

    round 1, routed       slow setup  68.6 ps  hold -15.1 ps   fast setup 275.5 ps  hold  -6.4 ps
             repaired     slow setup  16.2 ps  hold   8.4 ps   fast setup 240.8 ps  hold   5.0 ps   (54 hold buffers, 537 nets rerouted)
             route        attempt 1 stopped at ring[76]/SE, attempt 2 routed with 0 violations (210 nets near the pin)
    round 2, routed       slow setup   2.5 ps  hold  11.7 ps   fast setup 232.7 ps  hold   0.1 ps
             repaired     slow setup  10.8 ps  hold  14.6 ps   fast setup 234.2 ps  hold   5.1 ps   (26 hold buffers, 171 nets rerouted)
             route        attempt 1 routed with 0 violations (211 nets near ring[76]/SE)
    round 3, routed       slow setup   1.5 ps  hold  14.5 ps   fast setup 219.0 ps  hold  -1.0 ps
             repaired     slow setup   1.5 ps  hold  15.8 ps   fast setup 219.0 ps  hold  10.0 ps   (45 hold buffers, 413 nets rerouted)
             route        attempt 1 routed with 0 violations (211 nets near ring[76]/SE)
    final timing          slow setup   1.6 ps  hold  15.9 ps   fast setup 219.0 ps  hold   7.5 ps

These are the flow's own figures, with the kit's wire values scaled by 1.2. The three rounds and the finish took 37 minutes.

Sign-off
--------

``signoff run`` ended ``SIGNOFF PASS delphinium_mmu: 29 passed`` in 15 minutes. The project's own checks all passed: scan shift through 24 chains of 447 to 448 flops, SLVT share 0.47%, idle power 8.6% of full load, utilization and the skew below.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 019
     - Run 021
   * - Setup, func, SS / TT / FF
     - +24.8 / +164.1 / +237.1 ps
     - +21.6 / +161.0 / +236.3 ps
   * - Hold, func, SS / TT / FF
     - +15.9 / +15.2 / +7.6 ps
     - +15.7 / +12.2 / +7.0 ps
   * - Clock slew at TT
     - 56.4 ps
     - 56.3 ps
   * - Skew at SS / FF (own)
     - 43.9 / 48.7 ps
     - 43.9 / 48.6 ps
   * - Earliest macro clock pin against the mean flop, SS / FF (own)
     - 13.3 ps early (fail) / 8.1 ps early
     - 0.9 ps late / 1.6 ps early
   * - Router, DRC, LVS markers
     - 0
     - 0
   * - IR drop
     - 1.28%
     - 1.28%
   * - Power
     - 94.8 mW
     - 94.8 mW
   * - Hold buffers
     - 2,835
     - 2,846

The worst setup path at SS is the descriptor channel's input budget: ``desc_req_ready`` arrives 560 ps after the mean clock, passes its input buffer and an HB4xp67 hold buffer (110.5 ps at SS), then five gates of the request address mux into ``walker.descriptors.desc_req_addr[3]``. It is neither an SRAM read nor a long wire. The worst hold at FF is ``desc_rsp_data[24]`` into its input register (+7.0 ps). ``runs/021_paths.rst`` holds the worst setup and hold path of each mode at SS and FF.

Scan lockup hop in mode shift
-----------------------------

The one chain that passes from ``hclk`` to ``clk`` does so through ``scan_lockup_0``. Sign-off times both of its hops (``timing/shift/SS/sta.tsv``: latch setup 4.7905 ns and hold 0.1251 ns from ``ahb_slave.request_word[218]``, setup 5.0777 ns and hold 4.7215 ns into ``lookup_pipeline.core[0].request.entry1[21]/SI``). The "no path found" of the earlier probe came from OpenSTA itself: the kit's clock gate times CLK to GCLK only ``when : "(ENA) + (!ENA * SE)"``, and OpenSTA drops that arc once ``scan_en`` is a constant 1, which leaves every gated register without a clock in a plain session of mode shift. The constraint is right and stays as it is. ``make paths`` reads run-time copies of the sequential Liberty without that condition, which is true whenever SE is high, and its figures then equal sign-off's. It fails where a chain passes between the clocks without a lockup latch, or where a hop has no timed path, as its bad case ``tests/cases/lockup_bypassed.tcl`` shows::

    FAIL scan hop from hclk register ahb_slave.request_word[218]$_SDFFE_PN0P_ into clk flop lookup_pipeline.core[0].request.entry1[21]$_DFF_P_ has no lockup latch
    FAIL lockup latch scan_lockup_0 lies on no scan hop from hclk to clk

Not done
--------

- The cause of the router's stop is known only to the extent shown above. Round 1 still needs its second route.
- Run 019 had been assembled with fingerprints rewritten by hand. Only the stages from the post-route rounds on were rebuilt here, from its routed database.
