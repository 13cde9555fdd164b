Placement with the flow's routing layers and adjustments
========================================================

RTL at c62ebfc, as run taps5-first, with global placement now told the signal layers (Metal2 to
Metal5, from the flow configuration) and the global-route adjustments 0.65 on Metal2, 0.5 on
Metal3 and 0.15 on Metal4 and Metal5. Before, its congestion estimate saw every layer at full
capacity, TopMetal1 and TopMetal2 included.

- Congestion estimate: weighted 1.006 (was 0.922) with an overflow of 4.3 (was 0), at the
  target of 1.01; placement area grew 2.2%, with no inflation for routability.
- Worst setup slack, slow corner, ideal clocks: clk_smp +0.052 ns (scan_out[4] output budget),
  clk_core +0.710 ns, clk_cfg +3.634 ns; scan_clk +14.184 ns in shift. Hold before the tree
  -0.689 ns (SRAM inputs).
- Repeat: with the stamps of global placement and placement removed, the second run wrote a
  byte-identical placed DEF at 8 threads.
- ``signoff run signoff/hinterland_lwr.toml --early build/flow/placed/hinterland_lwr.odb``
  (taps5-first database): lock, exceptions, constrained and sdc pass, SIGNOFF PARTIAL, 24 s.
