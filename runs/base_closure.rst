Closing the misses of the base after its whole sign-off
=======================================================

The whole sign-off of commit 5354d5b failed one antenna net and six pins of
the scan-enable tree. Five layouts followed, each timed with the sign-off's
timing groups only (``--only slack,electrical,clocks,antenna`` and, where
the constraints changed, ``sdc,constrained,exceptions``, each in
``build/signoff_timing``). No whole run was made of them.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup / hold (ns)
     - Electrical
     - Clocks
     - Antenna
   * - 5354d5b (whole run)
     - base
     - +0.007 / +0.109
     - 6 pins, scan-enable tree, 2.079 ns
     - pass, 130.5 ps
     - 1 net
   * - 2
     - antenna repair with the sign-off's rules after routing; scan-enable
       tree rebuilt on the final placement
     - +0.32 / -0.10 (the run read the constraints while they changed)
     - 1 pin, a readout capture flop's data, 1.844 ns
     - not run
     - pass
   * - 3
     - capture flops moved beside their SRAM pins; scan ports at 40% of
       their clock in functional mode
     - not read
     - 32 pins, capture flops' scan enable, 2.281 ns
     - not run
     - pass
   * - 4
     - capture flops moved before the scan-enable tree is built
     - +0.61 / +0.07
     - 12 pins up to 1.697 ns, 1 pin at 373 fF against 361
     - 26 pins at 171 ps
     - pass
   * - 5
     - repair 20% inside the slew and capacitance limits, clock tree at
       0.15 ns slew
     - +0.59 / +0.12
     - 3 pins, the scan mode net (clock gate SCE, 1.739 ns)
     - pass
     - pass
   * - 6 (44dc514)
     - a buffer tree for the scan mode net, built like the enable's
     - +0.69 / +0.08
     - 10 pins up to 1.972 ns, among them link 4's SRAM clock pins
     - 37 pins at 151.65 ps
     - pass

The scan enable and scan mode nets are held constant by case analysis in
both modes, so timing repair never sizes them and their trees are built by
the flow's own hook. The other slew misses moved from net to net with each
layout. The worst of the last layout lie on logic nets of the merge queue
and on link 4's SRAM clock pins, whose drivers are the copied leaf buffers
of the clock tree hook. They are listed in ``signoff/pending`` and are the
next work: read each net's driver and wire after routing and repair them on
the routed database as a scripted stage, rather than rebuilding the layout.
