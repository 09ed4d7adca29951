r18 and r19: the clock skew after routing, two fixes tried, neither kept
=========================================================================

The tree of run r15 (and r17, the same layout) reads 0.124 ns of skew at the slow corner at the tree stage, on placement estimates, and 0.406 ns once routed and extracted.
This record finds where the difference comes from and tries two fixes: routing the clock on Metal4 and Metal5 with the tree balanced for those layers (run r18), and balancing the routed tree again on the extraction in the ECO (run r19).
Neither brought the routed skew down, so the flow of release 1.0 stands unchanged.
The two flow changes were run from copies of the repository and are not committed; the reads below were made with OpenROAD sessions and Python on the build folders, and those one-off scripts are not in the repository either.

Where the difference comes from (layout of r15)
-----------------------------------------------

The tree was dumped net by net with each pin's latest arrival at the slow corner, once at the tree stage on placement estimates and once on the final database with the slow extraction.
Estimate minus extraction, over the pins of each level of the tree (level 0 is the port's net):

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - mean (ns)
     - standard deviation (ns)
     - range (ns)
   * - 1
     - 1
     - +0.172
     - 0
     - +0.172
   * - 2
     - 6
     - +0.271
     - 0.024
     - +0.238 to +0.309
   * - 4
     - 34
     - +0.257
     - 0.045
     - +0.156 to +0.343
   * - 6
     - 140
     - +0.237
     - 0.076
     - +0.066 to +0.381
   * - 7
     - 612
     - +0.211
     - 0.097
     - +0.041 to +0.388
   * - 9
     - 1,113
     - +0.306
     - 0.072
     - +0.173 to +0.417
   * - 11
     - 796
     - +0.204
     - 0.030
     - +0.140 to +0.313

The error is made in the upper levels, whose nets are long, and it differs by branch from the second level on.
The routed clock nets of r15 are 185 mm long: 49 mm on Metal2, 84 mm on Metal3, 40 mm on Metal4 and 11 mm on Metal5 (from the final DEF); the longest, 1 to 2 mm each, mix all four layers.
From the slow SPEF and the DEF, the clock nets longer than 200 um have 1.38 ohm and 1.76e-4 pF of nominal capacitance per micron (2.11 ohm and 1.74e-4 pF over all clock nets), where the estimate takes 2.49 ohm and 1.45e-4 pF (the kit's clock wire).

No single wire value predicts the routed arrivals.
With the final placement of r15 estimated again at other values, the sinks' error against the extraction keeps a standard deviation of 0.074 to 0.102 ns:

.. list-table::
   :header-rows: 1

   * - clock wire resistance, capacitance (times the kit's)
     - estimated skew (ns)
     - error mean / standard deviation (ns)
   * - 1, 1
     - 0.124
     - +0.248 / 0.084
   * - 0.5, 1
     - 0.248
     - -0.010 / 0.081
   * - 0.3, 1.2
     - 0.258
     - +0.008 / 0.074
   * - 0.25, 0.8
     - 0.370
     - -0.254 / 0.102

The global route's parasitics (``estimate_parasitics -global_routing`` on r15's global-route database) do no better: skew 0.506 ns, error standard deviation 0.063 ns.

Run r18: clock on Metal4 and Metal5
-----------------------------------

Flow: r17's, with ``set_routing_layers -clock Metal4-Metal5`` in global route, detailed route and the ECO, and the tree balanced with the mean of the kit's Metal4 and Metal5 wire values (0.658 ohm, 1.26e-4 pF per micron, scaled per corner), set again after each ``read_constraints`` of the tree stage.
It reused r15's stages up to detailed placement and ran the tree stage to GDS at 7 threads.

- Routed clock wire: 37 mm Metal2, 46 mm Metal3, 52 mm Metal4, 48 mm Metal5; the long nets kept to Metal4 and Metal5, the pin connections did not.
- Tree stage (estimate): 1.548 to 1.657 ns, skew 0.110 ns.
- Routed (own clock report on the final database and SPEF): slow 1.560 to 1.993 ns, skew 0.433 ns; fast 0.614 to 0.810 ns, skew 0.197 ns. The insertion delay is 0.23 ns shorter than r15's, the skew is not better.
- The estimate now errs the other way: against the extraction of the detailed route, estimate minus extraction is -0.012 ns at level 2 and -0.152 ns (standard deviation 0.088 ns) at level 7. The clock nets over 200 um extract to 1.62 ohm and 1.54e-4 pF per micron, 2.5 times the resistance of the kit's wire model for those layers.
- ECO stage after its repair (its own estimate): setup +0.241 ns slow, hold +0.052 ns fast. No sign-off run was made on r18.

Run r19: the tree balanced again on the extraction
--------------------------------------------------

Flow: r17's, with the ECO calling the tree stage's balancing (delay buffers and one size smaller, threshold 20 ps, 12 rounds) on the extracted parasitics before its repair, without estimating the tree again, and then reading the estimates and the extraction again (without that the repair stopped with EST-0104, "inconsistent parasitics state").
It reused r17's stages up to detailed routing.

- Balancing kept 481 steps. On the extraction before routing again it predicted 2.013 to 2.220 ns, skew 0.208 ns. Sizing alone, without delay buffers, predicted 0.300 ns, and 0.313 ns with the 4-drive buffer allowed to go to the 2-drive one.
- The ECO legalized 488 changed cells and routed 631 nets again.
- Routed (own clock report): slow 2.071 to 2.467 ns, skew 0.396 ns; fast skew 0.144 ns. The insertion delay rose by 0.27 ns, and the prediction did not hold once the changed nets were routed and extracted again.
- ECO stage after its repair: setup +0.203 ns slow, hold +0.051 ns fast. No sign-off run was made on r19.
- A second pass, the same ECO run again on r19's routed database (with the delay buffers' names made unique, since the first pass's names were taken), kept 495 steps, routed 685 nets again and gave slow 2.343 to 2.758 ns, skew 0.415 ns; fast skew 0.183 ns. The passes do not converge: each moves the insertion delay up by about 0.27 ns and leaves the skew near 0.4 ns, so what the balancing reads on the edited tree is not what the extraction of the routed edit gives.
- Where the first pass's prediction fails: the balanced tree as the balancing read it (r17's detailed route with its extraction, the 481 steps applied in a session of its own) was dumped pin by pin and compared with r19's final extraction. Sinks arrive 0.17 ns later than predicted on average at levels 12 to 15, and the error is made on the stages that touch the new delay buffers: the 503 such stages (the wire into a delay buffer, the buffer, and the wire out of it) read 0.018 ns early each on average (standard deviation 0.013 ns, worst 0.078 ns), the other 4,961 stages 0.002 ns (0.005 ns). The extraction has no node for a new buffer's pin on its parent's net, and the buffer's own net gets no estimate in this session, so the balancing sees almost no wire at each new buffer; the sinks behind several such buffers gather the error.

The own clock report
--------------------

On r18 and r19 the clock report failed its fanout limit on a long net with 8 loads and 3 antenna diodes (r18) and 6 loads and 6 diodes (r19), which the router's antenna repair had added.
The report now counts antenna diodes apart from the tree's loads: r17 reads largest fanout 8 with 2 diodes, r18 largest fanout 8 with 4 diodes, and both pass; r19 was not read again.

What is left
------------

The skew is not at a floor of the sinks or of the floorplan: it is the error of the wire model that the tree is balanced on, which differs by branch by about 0.08 ns (one standard deviation) once routed.
Balancing on the extraction in passes, each routing and extracting the changed nets again, did not converge in two passes (r19).
Not tried: giving each net that the balancing edits a wire (an estimate from its Steiner tree, with the rest of the tree kept on the extraction) before the next step is judged, which the comparison above points to, and routing the tree before the signal nets with each level's layers fixed, so that the model's error is the same on every branch.
Hold is met at every corner in both modes with the tree of release 1.0, and sign-off's slack check passes.
