Run route-11: the clock trees of commit 9f46852, from the tree stage on
=====================================================================

``make route THREADS=14`` on route-10's build folder after commit 9f46852 (branch buffers, four-way clk_core
trunk, leaves padded again at global route; run record Clock tree 5). The placement stage's inputs had not
changed, so the run started at the tree stage (the tree database is dated 02:24, the global-route database
03:47). Figures from ``build/cts/cts.log`` and ``build/route/grt.log``.

- Tree stage: 477 s. The same figures as study cts-5b, which ran at one thread: latest clk_core sink before
  padding 5.900 ns at ss_100C_1v60, 825 + 398 pads on 741 leaves; after the stage clk_core setup +0.014 ns and
  hold +0.095 ns; design area 3,301,620 um2.
- Global-route stage: 4,974 s, of which 2,390 s for the balancing step (3,571 pads added, 4 buffers removed,
  the two ungated clk_core chains lengthened to 29 and 30 buffers) and about 1,900 s for the repairs. The same
  figures as study cts-5d at two threads: clk_core setup -1.765 ns, TNS -90.1 ns at 234 endpoints, hold -0.045 ns
  at 2 endpoints; clk_dec setup -0.029 ns at 3; overflow 4,407 after the first global route and 4,109 after the
  repairs (route-10: 4,137); design area 3,334,920 um2. Since every figure repeats cts-5d's, its clock report at
  global route stands for this run too (clk_core skew 1.045 ns at ss_100C_1v60). Route-10's global-route stage read -3.377 ns, TNS -77.1 ns
  at 236 endpoints, hold -0.034 ns.
- Route stage: 5,847 s, started at 03:52 with the overflow above, as every run since route-4 has (the overflow
  lies in the solver's region and the router clears most of it; run record Route 8). 1,755 antenna nets on the
  global routes after repair (route-10: 1,880 on its detailed routes). The router's 13 passes went from 151,598
  violations to 568 (route-10: 152,992 to 470). Extracted at the end of the stage: clk_core setup -1.578 ns,
  TNS -78.1 ns at 253 endpoints, hold -0.035 ns at 14 endpoints (route-10: -1.452 ns, -148.4 ns at 395, hold
  -0.117 ns).
- Not yet run on these routes: the ECO stage (with the guide change of 26c11fb), the clock report and sign-off.
