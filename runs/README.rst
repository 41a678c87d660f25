Runs
====

One row per run that decided something. Slacks are at SS with 5% OCV and the
specification's uncertainty. Records of the runs are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synthesis, LANES = 8
     - a3f5975
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 13,386
     - synth-lanes.rst
   * - synthesis, LANES = 6
     - 0252ab3
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 10,330
     - synth-lanes.rst
   * - floorplan, stand-in grid
     - 
     - floorplan (PDN-0179)
     - 
     - 
     - 
     - 
     - 
     - 
     - trial-placement.rst
   * - placement with regions at floorplan
     - 
     - global placement (GPL-0301)
     - 
     - 
     - 
     - 
     - 
     - 
     - trial-placement.rst
   * - placement, rails on the die edge
     - 
     - global placement (PSM-0069)
     - 
     - 
     - 
     - 
     - 
     - 
     - trial-placement.rst
   * - placement, LANES = 6
     - f0a2763
     - global placement
     - +54.25
     - 0
     - -10.15
     - not routed
     - not routed
     - 10,695
     - trial-placement.rst
   * - placement, stitch repaired
     - 88759a7
     - global placement
     - +54.25
     - 0
     - -10.15
     - not routed
     - not routed
     - 10,695
     - scan-stitch-equivalence.rst
   * - first pass to GDS (flow's own extraction, SS)
     - 5b6c2a6
     - GDS
     - +144.2
     - 0
     - -36.4
     - 0
     - 0 (router)
     - 11,269
     - first-pass.rst
   * - sign-off of the first pass
     - 5b6c2a6
     - sign-off, four parts
     - +2.7
     - 0
     - -95.9 (shift), -3.9 (func FF)
     - 0
     - 129 (M6.W.2)
     - 11,269
     - signoff-first.rst
   * - clock tree, old lite_clk tap (one corner a session)
     - 885330f
     - clock tree
     - +18.9
     - 0
     - -134.4 (SS), -88.6 (FF)
     - not routed
     - not routed
     - 
     - second-pass.rst
   * - clock tree, gate on scan_out (trial)
     - 
     - clock tree
     - -154.6
     - -21,996
     - +17.3 (SS), -32.0 (FF)
     - not routed
     - not routed
     - 
     - second-pass.rst
   * - clock tree, lite_clk removed during the tree
     - 5f030c9
     - clock tree
     - +18.5
     - 0
     - -33.6 (SS), -33.9 (FF)
     - not routed
     - not routed
     - 
     - second-pass.rst
   * - shift hold repair in the clock-tree hook (trial, estimates)
     - 
     - clock tree
     - +13.2
     - 0
     - +18.0 (shift SS), -134.8 (func SS)
     - not routed
     - not routed
     - 
     - hold-closure.rst
   * - closure trial on a global-route database (estimates)
     - 
     - global route, closure
     - +34.1
     - 0
     - +16.1 (SS), +11.7 (FF)
     - not routed
     - not routed
     - 
     - hold-closure.rst
   * - routed, six-row power vias, before the closure (sign-off)
     - 5f030c9
     - GDS
     - +6.7
     - 0
     - -26.8 (func SS), -7.6 (shift FF)
     - 0
     - 0 beyond stock
     - 11,317
     - second-pass.rst
   * - closure stage and make signoff
     - 66c3387
     - GDS, sign-off
     - +6.3
     - 0
     - +9.3 (func FF)
     - 0
     - 0 beyond stock
     - 11,327
     - second-pass.rst, hold-closure.rst
   * - lane regions before global placement (trial)
     - 
     - global route
     - -1.6
     - -1.6
     - +3.8 (FF)
     - 0
     - not routed
     - 11,525
     - lane-locality.rst
   * - rebuild from a clean checkout, planned scan_en tree, clock balance, slew repair
     - a1d74ae
     - final database, sign-off
     - +19.4
     - 0
     - +8.5 (FF)
     - 0
     - 0 beyond stock
     - 11,303
     - clean-rebuild.rst, clock-skew.rst, scan-enable.rst, top-paths.rst
   * - first release run, base rebuilt from an empty build, eco2 and eco1 on it (eco1 failed on a stale pending row)
     - 17ff4e4 (base), d7b9313 (ECOs)
     - final databases, sign-off with release bars
     - +19.4 (eco2 +19.2, eco1 +20.1)
     - 0
     - +8.5 (eco2 +8.2, eco1 +8.2) (FF)
     - 0
     - 0 beyond stock
     - 11,303 (eco2 11,308, eco1 11,316)
     - release.rst
   * - release 1.0 rebuilt on a new machine, all three from an empty build
     - 9c21a20
     - final databases, sign-off with release bars
     - +19.4 (eco2 +19.2, eco1 +20.1)
     - 0
     - +8.5 (eco2 +8.2, eco1 +8.2) (FF)
     - 0
     - 0 beyond stock
     - 11,303 (eco2 11,308, eco1 11,316)
     - release.rst
   * - jilin_bsp8 first pass from an empty build, ``make -j2``
     - cce253c
     - global route; detailed route; closure
     - +12.1 at global route (estimate); -22.9 after closure (flow's view)
     - 0; -381.9
     - -28.0 (SS) at global route; +8.6 (FF) after closure
     - 0
     - 0 after detailed route and after closure
     - 13,855 at placement
     - bsp8.rst
   * - jilin_bsp8 setup stage, sign-off and release 1.1
     - 32e226b
     - sign-off (``--record``, then ``--release``)
     - +10.4 (SS)
     - 0
     - +7.4 (FF)
     - 0
     - 0 (DRC beyond stock, 89 of 442 windows)
     - 14,484
     - bsp8.rst
   * - jilin_bsp8 rebuilt from an empty build, ``make bsp8-signoff``
     - f889a12
     - sign-off (``--record``), own checks, ``--release``
     - +10.4 (SS)
     - 0
     - +7.4 (FF)
     - 0
     - 0 (DRC beyond stock); ``final.odb`` equal to release 1.1's
     - 14,484
     - bsp8-eco.rst
   * - revisions of jilin_bsp8, edit and size sessions
     - df2e217
     - placement (estimates)
     - touched +41.8 (eco1), +53.6 (eco2)
     - 0
     - 
     - 
     - 
     - 
     - bsp8-eco.rst
   * - base from the mended RTL, empty build, ``make signoff ECO_VIEWS=``
     - 08ce68c
     - sign-off (``--record``), own checks; skew check fails (84.4 ps at SS)
     - +15.9 (SS)
     - 0
     - +4.5 (FF)
     - 0
     - 0 (DRC beyond stock)
     - 11,257
     - stopped-decoder.rst
   * - jilin_bsp8 from the mended RTL, empty build
     - 08ce68c
     - global route
     - +11.9 after the tree's repair (estimate)
     - 0
     - -23.8 (SS) before the closure
     - 0
     - 
     - 
     - stopped-decoder.rst
   * - trimmed base from the mended RTL, ``make signoff ECO_VIEWS=``, base release bars; eco2's ECO stage
     - 83927f7
     - sign-off (``--record``, then ``--release``), own checks; eco2 ``--record``; build lost with the machine
     - +16.0 (SS)
     - 0
     - +4.5 (FF)
     - 0
     - 0 (DRC beyond stock)
     - 11,257
     - stopped-decoder.rst
   * - release 1.2 from an empty build: base, eco1, eco2
     - eee7979
     - sign-off (``--record``, then ``--release``), own checks, views
     - +16.0 (SS) in each
     - 0
     - +4.5, +2.9, +4.4 (FF)
     - 0
     - 0 (DRC beyond stock)
     - 11,257; 11,270; 11,262
     - stopped-decoder.rst
   * - jilin_bsp8 from the mended RTL, empty ``build/bsp8/``, ``make bsp8-final``, ``make bsp8-signoff``
     - 032f9f0
     - sign-off (``--record``), own checks; floorplan check fails (44.0% utilization on the placed database)
     - +16.1 (SS)
     - 0
     - +8.9 (FF)
     - 0
     - 0 (DRC beyond stock)
     - 14,345
     - stopped-decoder.rst
   * - jilin_bsp8_eco1 and jilin_bsp8_eco2 on the mended derivative, ``make -j2 bsp8-eco1 bsp8-eco2``, ``bsp8-ecoN-signoff``, ``bsp8-ecoN-release``
     - 2d32406
     - ECO route, sign-off (``--record``), release bars, own checks, views; release 1.3
     - +16.0, +16.1 (SS)
     - 0
     - +7.7, +7.8 (FF)
     - 0
     - 0 (DRC beyond stock)
     - 14,362; 14,350
     - stopped-decoder.rst
