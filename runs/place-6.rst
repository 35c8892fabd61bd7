Placement 6: buffer trees for the largest nets, and the overflow at u_wgt
=========================================================================

The synthesis, floorplan and power grid databases of run Route 1 were held (``make -o build/pdn/3_pdn.odb
place THREADS=4``), so every run below starts from the same netlist. Each placement but the first was taken
through the tree and global route with ``make -o build/pdn/3_pdn.odb grt THREADS=4``. The reference is run
Route 1 (``THREADS=8``). Its global placement gave the same result as the first two runs here, whose
``scan_chains.txt`` came out identical to its own.

Buffer trees at placement
-------------------------

In Route 1 ``repair_design`` took 2,762 s of the 3,057 s placement stage, against about 8 minutes before the
scan chains were stitched. Of all nets only ``scan_en`` (20,514 ``SCE`` pins after stitching) and the clock nets
have more than 1,500 pins. ``test_mode`` has 35 and no reset net more than 306. ``repair_design`` bounded
``scan_en`` one buffer at a time and re-estimated the whole net after each. Its worst path also showed what it
did with ``sample_valid`` (1,419 loads, 1,409 of them in the correlator)::

    Fanout      Cap     Slew    Delay     Time   Description
         2    0.095    0.889    1.363    1.363 ^ u_capture/sample_valid_reg/Q (sky130_fd_sc_hd__sdfrbp_2)
         2    0.032    0.097    0.612    1.975 ^ wire4628/X (sky130_fd_sc_hd__clkbuf_16)
        19    0.108    0.185    0.300    2.274 ^ load_slew4626/X (sky130_fd_sc_hd__buf_16)
    ...
         9    0.108    0.185    0.342    6.421 ^ load_slew4560/X (sky130_fd_sc_hd__buf_16)
         4    0.035    0.308    0.353    6.773 v u_covariance/_35694_/Y (sky130_fd_sc_hd__inv_1)

That is a chain of 14 buffers and 5.06 ns before the first gate of the covariance. ``flow/fanout_tree.tcl``
now builds a tree by location for each net in ``fanout_trees`` right after stitching, and ``repair_design`` then
works on nets of at most 32 loads there. The first run had the ``scan_en`` tree alone, the second both.

.. list-table::
   :header-rows: 1

   * - Placement
     - Route 1
     - ``scan_en`` tree
     - ``scan_en`` and ``sample_valid`` trees
   * - tree buffers (levels)
     - none
     - 642, 41, 3
     - 642, 41, 3 and 89, 12, 2
   * - global placement, stitching (s)
     - 203, 10
     - 99, 10
     - 103, 10
   * - ``repair_design`` (s)
     - 2,762
     - 516
     - 503
   * - ``repair_timing`` (s)
     - 49
     - 46
     - 16
   * - whole stage (s)
     - 3,057
     - 698
     - 659
   * - clk_core WNS / TNS (ns), failing endpoints
     - -0.341 / -7.81, 69
     - -0.370 / -9.48, 76
     - -0.116 / -0.43, 12
   * - max slew / max capacitance violations, test ports free
     - 130 / 7
     - 119 / 7
     - 119 / 7
   * - ``scan_en``: nets, largest fanout, worst slew (ns)
     - 585, 46, 1.030
     - 699, 32, 1.492
     - 699, 32, 1.492
   * - ``make check-floorplan``
     - pass
     - pass
     - pass

The ``scan_en`` tree alone left the worst path as it was (the same 14 buffers). Its 0.03 ns loss is in small
load changes along that path (the ``nor3_4`` load rose from 0.017 to 0.018 pF), which fits cells that moved at
legalization around the tree's buffers. With the
``sample_valid`` tree the worst clk_core path is inside the solver (``g_lane[0].u_lane/accumulator_im[12]``
to ``complex_im[1][35]``, -0.116 ns), and 10 of the 12 failing endpoints are in the solver.

The slew and capacitance violations were counted by the new ``make check-drv`` on each placed database. In
all three runs they lie off the test nets. In the second run 36 of the 119 slew violations exceed the limit by
0.1 ns or more, nearly all of them SRAM data and mask inputs (``u_snap3`` ``wmask0`` at 2.55 ns against 1.5 ns),
and 47 by less than 0.01 ns. They were not looked into further. The worst ``scan_en`` slew of 1.492 ns is at
``u_combiner/sample[0][0]_reg/SCE``, where ``repair_design`` stopped just under the limit. With ``DRV_BAD=1`` the
check put every scan flop's ``SCE`` pin back on the port and failed as it must (on the last placement below)::

    check-drv: FAIL  scan_en reaches 20514 pins through 700 nets, largest fanout 20515, worst slew 533.588 ns ...

After the tree stage the second run reads clk_core -0.048 ns (1 endpoint) and hold +0.097 ns, against -0.050 ns
and +0.098 ns in Route 1.

Overflow at u_wgt
-----------------

``flow/congestion_map.py`` sums a congestion report by 200 um bin, by direction and by the unit with most nets
in each tile. It also counts the overflow on tiles without capacity, which are the tiles over the RAMs. On the
repaired route of Route 1 it reads::

    congestion: overflow 2154, of it 885 on tiles without capacity (over macros)
    congestion: by direction Horizontal 1290, Vertical 864
          y \ x       1800       2000       2200       2400       2600
            600    82 ( 82)   173 (172)          .          .          .
            400    79 ( 77)   997 (517)    89 (  0)     5 (  0)     8 (  0)
            200     3 (  0)   127 (  0)   235 (  0)   151 (  0)    46 (  0)

Two fifths of the overflow was wire over ``u_wgt`` (1,612 to 2,092 um by 542 to 940 um), mostly in the
90 by 160 um corner at its south-east, and the rest lay just south and south-east of that corner. The solver
wraps around the corner, with cells east of the RAM and cells under its south edge, and the nets between them cut
across the corner. Repeaters that ``repair_design`` placed on the straight line between their loads did the
same (``u_regs/net3265`` runs from a ``buf_6`` at (1,943, 528) to one at (1,931, 960), straight over the RAM).
The detailed router cannot follow a guide over the RAM's obstructions.

Soft partial blockages (``place_partial_blockages``) now limit global placement to a share of the sites in each
region below. Legalization and repair buffers may still use every site. The first try had the two regions at the
corner, the second added the south-east of the solver, where the first try had moved the overflow.

.. list-table::
   :header-rows: 1

   * - Region (um)
     - Sites global placement may fill
   * - 1,900 to 2,350 by 250 to 532 (south of the corner)
     - 50%
   * - 2,102 to 2,350 by 532 to 800 (east of the corner)
     - 50%
   * - 2,200 to 2,900 by 0 to 500 (south-east of the solver)
     - 70%

.. list-table::
   :header-rows: 1

   * - Global route
     - Route 1
     - both trees
     - trees, corner blockages
     - trees, all three blockages
   * - overflow, first route
     - 2,156
     - 2,436
     - 2,324
     - 434
   * - overflow after repair
     - 2,206
     - 2,366
     - 2,388
     - 525
   * - of it over the RAMs (congestion report)
     - 885
     - 984
     - 52
     - 98
   * - met1 / met2 / met3 / met4 after repair
     - 640 / 643 / 661 / 262
     - 699 / 821 / 650 / 196
     - 615 / 436 / 1,044 / 293
     - 139 / 114 / 185 / 87
   * - largest overflow in a tile, horizontal / vertical
     - 14 / 15
     - 12 / 15
     - 10 / 9
     - 8 / 12
   * - clk_core WNS / TNS (ns), failing endpoints, global-route parasitics
     - -3.523 / -27.3, 109
     - -1.390 / -34.9, 102
     - -1.556 / -28.4, 120
     - -0.415 / -12.3, 118
   * - clk_core hold WNS (ns), global route
     - +0.027
     - +0.082
     - +0.052
     - +0.081
   * - crossings (``path delay``) WNS (ns), global route
     - -1.199
     - -0.786
     - -0.737
     - -1.044
   * - global route stage (s)
     - 756
     - 546
     - 539
     - 843
   * - placed clk_core WNS / TNS (ns), endpoints
     - -0.341 / -7.81, 69
     - -0.116 / -0.43, 12
     - -0.303 / -1.36, 13
     - -0.470 / -3.32, 25
   * - placement stage (s)
     - 3,057
     - 659
     - 600
     - 723
   * - slew / capacitance violations at placement, test ports free
     - 130 / 7
     - 119 / 7
     - 247 / 10
     - 254 / 10
   * - clk_core after the tree stage (ns), setup / hold
     - -0.050 / +0.098
     - -0.048 / +0.097
     - +0.004 / +0.096
     - -0.008 / +0.096
   * - ``make check-floorplan``
     - pass
     - pass
     - pass
     - pass

The corner blockages took the wire over the RAMs from 984 to 52, but the total stayed where it was, because the
overflow moved into the solver's own south-east quarter, mostly horizontal::

    congestion: overflow 2290, of it 52 on tiles without capacity (over macros)
    congestion: by direction Horizontal 1639, Vertical 651
          y \ x       2200       2400       2600       2800       3000
            400    39 (  0)   139 (  0)   257 (  0)    95 (  0)     4 (  0)
            200    89 (  0)   288 (  0)   437 (  0)   118 (  0)    47 (  0)
              0   111 (  0)   348 (  0)   203 (  0)          .          .

The third blockage spread those cells, and the overflow after repair fell to a quarter of the reference's::

    congestion: overflow 462, of it 98 on tiles without capacity (over macros)
    congestion: by direction Horizontal 312, Vertical 150
          y \ x       2000       2200       2400       2600       2800
            400   140 ( 83)          .     8 (  0)     9 (  0)     6 (  0)
            200     1 (  0)     1 (  0)    75 (  0)    54 (  0)    11 (  0)
              0          .          .    93 (  0)    27 (  0)          .

With shorter detours, clk_core on global-route parasitics improved from -3.52 to -0.42 ns. The placed clk_core
slack is worse (-0.470 ns, 17 of the 25 endpoints in the covariance, whose worst path now runs through a
``clkbuf_1`` at 1.47 ns slew), but the tree stage brings it to -0.008 ns, as in the other runs. The crossings
read -1.044 ns on global-route parasitics, against -1.199 ns in the reference. The slew violations at placement
doubled with the blockages (with all three, 76 in the solver, 33 in the combiner, 22 in the LLR output and 21 in
the covariance), and 196 of the 254 exceed their limit by less than 0.1 ns. The global-route stage repairs slew and load again on its own
parasitics.

The runs with the trees read about 160 more overflow than the reference after repair. Tiles where nets of the top
level (the tree nets among them) were the majority held 150 of the overflow, against 21 in Route 1. What is
left at the corner of ``u_wgt`` is 83 of overflow over the RAM in the 2,000 to 2,200 by 400 to 600 um bin.

``tests/scan/run.sh`` on the fourth placement did not compile: each tree net had the name of its buffer, and a
Verilog module holds nets and instances in one scope (``error: 'scan_en_fanout2_0' has already been declared in
this scope``). The tree nets now end in ``_net``. The last placement was built again with that change, and its
chains, placed slack and global route came out the same as before (stage times aside, which rose with the load
on the machine, 1,033 s for the placement stage). On that database ``tests/scan/run.sh`` shifted all eight chains
through the trees in 982 s::

    scan: chain 0 on clk_core: 3964 bits out after exactly 3900 cycles, pass
    scan: PASS, 8 chains

``make check-floorplan`` and ``make check-drv`` pass on it as well.

Not run: detailed routing and everything after it, the sign-off command's checks on these databases, and a
global route of the reference at ``THREADS=4``. A run with more congestion
iterations (40 against 10) on the third run's tree database was stopped before it ended. The congestion
report counts each congested tile and direction, so its totals (2,154 in Route 1) differ slightly from the
router's own summary (2,206).
