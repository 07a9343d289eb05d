Clock trim after legalization (acc_36, acc_37)
==============================================

The clean-checkout ``make signoff`` of ``0324ad1`` left the top with setup
-12.1 ps at slice 1's inputs, 92.2 ps of port skew at ``u_gate_res2``, 79 pins
over the slew limit, and flat hold misses of -10.6 ps (func, SS) and -25.6 ps
(shift, SS). This record gives the causes found in that run's databases and
the changes of commits ``57ff624`` and ``8dc8f8e`` that follow from them, with
the trial runs that measured them. acc_36 and acc_37 start from that run's
placement (``3_place.odb``, the synthesis of ``0324ad1``, so with the punt
merge as it was) and its slice views, and run the committed tree step, global
route, detailed route and the final report. Their sign-off runs (``--only
parasitics,slack,clocks,electrical``) ran in a scratch clone of ``1488bc8``,
whose pending list and RTL match that netlist; flat timing ran with the clean
run's slice.

Where the clock went
--------------------

A probe read the clock arrival at every top register, at each slice's clock
pin (plus the views' mean register latency, 292.9 ps at SS) and at each port
gate, at SS with the flow's constraints, on three databases of the clean run:
the saved tree (placement estimate), global route (its estimate) and the
final layout (sign-off's SPEF).

==================  ==============  ======================  =====================
database            registers'      slices against the      result-port gates
                    mean            registers               against the registers
==================  ==============  ======================  =====================
tree step (log)     732.0 ps        -7 to -27 ps            -20 to -40 ps
saved tree          752.9 ps        -24 to -45 ps           -30 to -43 ps
global route        751.6 ps        -49 to -87 ps           -78 to -82 ps
final               718.1 ps        -17 to -45 ps           -31 to -44 ps
==================  ==============  ======================  =====================

Two findings:

- The tree step measures its balance before the cells are legalized; the
  saved tree, legalized, read the registers 21 ps later, and the slices and
  the gates of the result ports did not follow. The final layout kept that
  offset. Global route's estimate was further off than the placement
  estimate, so balancing there, as planned after the clean run, would not
  have helped.
- Each gate is fed from a tap of the register tree's delay chain, steps of
  about 27 ps, and the chain's own load moves the registers after the tap is
  chosen: the result ports' gates were left 20 to 40 ps early by the tree step
  itself.

Sign-off judges a port register by its early arrival, derated by 5%, against
the mean (acc_36 below: ``u_gate_res0`` 695 ps nominal, 652.9 ps judged,
against a mean of 728.4 ps). A gate standing at the mean is therefore judged
about 43 ps early against the 56 ps limit, and one 27 ps late about as far the
other way: the window for a gate's nominal arrival is about -13 to +27 ps.

The slew pins
-------------

- 25 pins in ``u_punt_merge``, up to 1.332 ns: the slices' punt beat bits
  63:55, which are 0 on every slice's bus, ran unbuffered from the slices'
  pins to the merge. ``57ff624`` makes the merge write those bits as
  constants, so the pins are left unread (the bench, the model's cases and
  the top's mutants pass on it: mutants 30 of 30 and 19 of 20, the one
  survivor in the slice's policer as before).
- 54 scan-enable pins, 351 to 385 ps: the net had 30 loads after placement.
  At the tree step, timing repair's buffer removal took out the scan-enable
  buffers to speed the flow's two-cycle ``scan_en`` path, which left 111 pins
  on one BUFx24 (7.2 kohm of wire and via resistance through 109 flip-flops);
  sign-off does not time that path, since its modes hold ``scan_en``
  constant. ``57ff624`` sets ``SKIP_BUFFER_REMOVAL`` at the top. In acc_36 the
  largest net after global route has 46 loads, and no scan-enable pin is over
  the limit.

The trim
--------

``57ff624`` legalizes the tree inside the tree step, measures again, and puts
a BUFx2 at a time in front of each slice's or gate's clock pin that is ahead
of the registers' mean, each kept only where it brings the pin nearer.
``8dc8f8e`` aims each sink at the mean plus 2.3 ps for each 80 um piece of
its chain (what acc_36's chains lost from the trim to the routed layout, on
average over its 13 chains: 128 ps over 62 pieces is 2.1 ps, the mean of the
13 per-chain figures 2.3 ps; routed, a piece has about 14 ohm/um against
M5's 19 in the estimate), and each gate 8 ps later still, the middle of the
window above.

acc_36 (the trim of ``57ff624``):

- At the tree step every slice and gate was within -5.6 to +14.3 ps of the
  mean. Routed (sign-off's parasitics): slices -18.8, -16.0, -5.9 and
  +4.8 ps, gates -26.1 (``u_gate_res0``) to +4.9 ps.
- Global route's estimate: setup -59.4 ps (clean run: -73.2 ps).
- Sign-off: setup +4.2 ps at SS (``res1_ready`` into slice 1), hold +3.8 ps;
  slew only on the 25 punt pins of the old merge; port skew 75.6 ps at SS,
  ``u_gate_res0`` at 652.9 ps against 728.4 ps (4 of 139 port registers over
  56 ps).
- Flat timing with the clean run's slice: func passes at SS (setup +16.7 ps,
  hold +6.2 ps) and at FF (hold +3.8 ps); shift misses hold by 8.2 ps at SS
  (``scan_in[33]`` into ``u_reset_control/u_core_sync/stage1_n``, clean run
  -25.6 ps) and by 0.1 ps at FF (a scan input of slice 3).

acc_37 (the trim of ``8dc8f8e``):

- At the tree step every sink within -10.8 to +15.0 ps of its target (one
  BUFx2 moves a pin by 20 to 27 ps).
- Global route's estimate: setup -33.1 ps.
- Routed (sign-off's parasitics, nominal arrivals at SS): registers' mean
  731.1 ps; slices +8.1, +23.3, +5.6 and +2.8 ps; gates -2.1 to +32.9 ps
  (``u_gate_res2``). The chains lost less this time (``u_gate_res2`` +25.8 ps
  at the tree step, +32.9 ps routed), so the correction is an average, not a
  law: the registers' own mean fell 32.7 ps from the tree step to the routed
  layout in acc_36 and 22.7 ps in acc_37.
- Sign-off: setup +9.0 ps at SS, hold +5.0 ps at FF (+34.1 ps at SS); port
  skew passes at every corner, worst 54.8 ps against the 56 ps limit; clock
  slew 30.7 ps; slew only on the 25 punt pins of the old merge.
- Flat timing with the clean run's slice: passes in both modes at both
  corners (func SS: setup +11.8 ps, hold +19.3 ps; func FF: hold +3.6 ps;
  shift SS: hold +5.2 ps at ``u_reset_control/u_core_sync/stage1_n``; shift
  FF: hold +3.6 ps).

Port skew passes in acc_37 by 1.2 ps only. The trim's step (one BUFx2, 20 to
27 ps) and the spread of the chains' routed gain (from a loss of 1.9 ps to a gain
of 6.4 ps a piece in acc_36) are of the same size as the window, so the trim can land a gate on
either edge of it; a finer step (a smaller delay in front of the pin, or the
gate's last chain buffer resized) and a measurement after global route would
narrow it.
