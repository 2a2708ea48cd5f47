Pin access at the chip
======================

The hand-off views had been checked for pin access only geometrically (run record "Hand-off views check", section What the check leaves out). ``flow/checks/pin_access.tcl`` now routes the pair of the integration notes with OpenROAD's global and detailed router: the two instances of the LEF view side by side in R0, 5.076 um apart, with a channel of 21.6 um to the die edge on the south and the north, die 502.956 x 161.190 um. Each port of the pair is placed on the die edge straight across from the first block pin of its net, on that pin's layer and width. The nets that both channels share (clocks, resets, scan_en, the AHB inputs) run along the channel to the second instance. Signal layers M2 to M7. It fails when the router stops, when a net is left unrouted, and on any marker of the router's rule check, which counts a chip wire on a block obstruction as a short. The router's rules are not the sign-off deck, so this is the router's view of the pins.

On the release views: no access point
-------------------------------------

On the LEF view of the release run (run record "Release run: make signoff with the late clock gate raised") the router stopped in pin access::

   [ERROR DRT-0073] No access point for u_channel0/clk (fogbow_iqc).
   RESULT FAIL 3 problems, first: the router stopped: DRT-0073; 2378 nets to two instances, 0 routed, 0 router markers

Cause. The clock pin is a stub on M5 at x = 114.336 to 114.360 um, y = 117.59 to 117.99 um. Its cut-out in the M5 obstruction is the pin grown by one track pitch (0.048 um), and M4 and M6 are obstructed over the whole outline, so the only access is a planar wire on the pin's own track. The obstruction is one wide shape, and M5's spacing table asks 0.072 um between a wire and metal wider than 0.025 um; the cut-out gives 0.048 um. The same holds on M4 to M7 (M6 and M7: 0.072 um against a cut-out of 0.064 um), so no pin of the view could be reached. A chip team routing with OpenROAD would have met this at its first detailed route.

The check was tried once more with the same view and DESIGNRULEWIDTH 0.024 on every obstruction layer, added by hand: every net routed, with no marker. That confirmed the cause.

Fix
---

``flow/abstract_lef.py`` writes each obstruction layer with DESIGNRULEWIDTH of the layer's minimum width (0.018 um on M1 to M3, 0.024 on M4 and M5, 0.032 on M6 and M7), so that the router applies the narrow spacing to it. For that to be safe, the block's own metal must lie far enough inside each obstruction edge:

- A cut-out now stops short of other metal of the block by the spacing that metal needs from a wire of minimum width: the layer's spacing for narrow metal, as before, and the last row of the spacing table (0.072 um) for metal wider than that row's width. A chip wire one narrow spacing off the obstruction edge then clears every shape of the block.
- At the outline the obstruction edge is the block's edge. The script stops if any metal wider than the table's width, other than a pin, lies within the wide spacing less the narrow one (0.048 um) of the outline on M4 to M7.

On the release run's database the new view differs from the old only in the DESIGNRULEWIDTH of each layer: no cut-out lies near wide metal, and no wide metal other than the supply pins lies near the outline.

Both new rules were seen to act on bad inputs made from the release GDS with one added M5 shape:

- a shape 0.1 um wide, 0.03 um inside the south edge at x = 60 um: ``abstract_lef: wide M5 metal at 60.000 0.030 lies within 0.048 um of the outline and belongs to no pin``, exit 1;
- a shape 0.11 um wide, 0.058 um east of pin smp_xi[0] (x = 2.29 to 2.40 um, y = 0.2 to 3.0 um): the cut-out around that pin stops 0.072 um short of it (obstruction from x = 2.218 um above the pin and from the pin's edge at 2.232 um down to y = 0.128 um, where it was 2.280 um before).

Result
------

On the release run's database with the new view (commit of this record, 4 threads for the router in ``make views-check``, 6 in the first trial):

- global route: 2,378 nets, no overflow, 65,937 um;
- detailed route: 64,942 um, 198 vias, 0 violations;
- ``RESULT PASS 2378 nets to two instances, 2378 routed, 0 router markers``.

The check is now a part of ``make views-check`` (part ``access``), which ``make signoff`` runs. ``make views-check`` on the release run's own views fails at it (``views-check: FAIL at access; access: 3 problems, first: the router stopped: DRT-0073``, 68 s); with the new LEF in their place it passes in 101 s, all other parts as before.

What stays open
---------------

- Release 1.0 ships the LEF view without DESIGNRULEWIDTH, which OpenROAD's router cannot connect to. Release 1.0.1 (commit 34b28bf) carries the fix; its release run passed this check (run record "Release runs from clean checkouts: 1.0 and 1.0.1").
- The chip wires of this check are straight stubs and short runs along the channels; no chip logic, power grid or the neighbour blocks were in the way. The router's own check is the only one run on the routed pair; no sign-off deck ran on it, since the block is an abstract in it.
