Runs
====

Each run of the face partition and of the top, with the stage it reached. Slack is SS for
setup and FF for hold, in the func mode, with ideal clocks and placement
parasitics until the clock tree exists. Overflow is from a trial global route
of the placed database (``make face-report``), or the placer's own estimate
where marked (gpl). Area counts standard cells,
taps and macros; cells count standard cells without taps or macros.

======== ================== ========== ========= ========= ========= ====== ========== =======
run      stage reached      WNS (ps)   TNS (ps)  hold (ps) overflow  DRC    area (um2) cells
======== ================== ========== ========= ========= ========= ====== ========== =======
face-1   global placement   -602.1     -579,435  not run   0 (gpl)   none   not run    16,199
face-2   global placement   +195.3     0         -9.2      0 (gpl)   none   not run    16,199
face-3   placement repair   +218.6     0         -0.8      0         none   8,607      17,628
face-4   placement repair   +218.6     0         -0.8      0         none   8,607      17,628
face-5   placement repair   +220.6     0         -1.2      0         none   8,834      19,353
face-6   routed, GDS        +179.0     0         +6.9      0         0      9,263      24,187
face-7   routed, GDS        +145.2     0         +5.5      0         0      9,343      25,130
face-8   routed, GDS        +146.2     0         +5.6      0         0      9,143      22,411
face-9   routed, GDS        +150.6     0         -2.6      0         0      9,226      23,544
face-9b  routed, GDS        +150.7     0         +8.1      0         0      9,226      not read
rel-face routed, GDS        +150.7     0         +8.1      0         0      9,226      not read
top-1    placement repair   -7.4       -61.7     -5.5      not run   none   not run    not run
top-2    placement repair   +32.5      0         +3.6      not run   none   114,711    42,768
top-3    placement repair   +0.2       0         -5.0      0         none   114,849    43,597
top-4    placement repair   +0.2       0         -5.0      0         none   114,849    43,597
top-5    placement repair   +24.2      0         -23.9     0         none   114,811    43,410
top-6    clock tree repair  +0.8       0         -21.1     0         none   115,501    not read
top-7    global route       -1.6       -1.6      -23.6     stopped   none   117,066    not read
top-8    global route       +3.3       0         -97.2     0         32,444 not read   67,464
top-9    routed, 3 passes   -2.5       -9.9      -1.3      0         4,088  117,574    75,286
top-10   hold stage         -15.3      -622.0    +10.0     0         none   117,428    70,214
top-11   hold stage         -2.1       -2.1      +7.6      0         none   117,428    71,870
top-12   hold stage         -0.6       -1.2      -17.4     0         none   116,392    63,490
top-13   placement repair   -575.8     -208,177  not run   not run   none   not read   not read
top-13b  shift hold stage   +1.3       0         -39.0     328       none   119,416    not read
top-14   global route       +10.4      0         -23.9     0         none   119,501    not read
top-15   hold stage         -6.3       -67.2     +10.0     0         none   not read   53,483
top-16   hold stage         -11.7      -175.4    +10.0     0         none   not read   54,074
top-17   routed, GDS        +9.1       0         -2.3      0         0      153,047    64,761
top-18l  links stage        not read   not read  not read  0         0      not read   not read
rel-top1 routed, no ECO     -18.0      -1,059.3  +10.0     0         0      not read   not read
release  routed, links      +9.3       0         -6.3      0         0      not read   not read
rel-eco1 ECO round 1        +9.0       0         -6.5      0         0      not read   not read
rel-eco2 ECO round 2        +6.5       0         +0.2      0         1,979  not read   not read
face-10  routed, GDS        +144.3     0         +7.6      0         0      not read   23,556
top-20   ECO, fill, GDS     +10.5      0         -0.3      0         14     8,248      59,723
top-20b  metal ECO, GDS     +8.2       0         +0.1      0         0      8,248      59,723
======== ================== ========== ========= ========= ========= ====== ========== =======

- face-1: first synthesis (face RTL at 4dd3b2f) and global placement.
  ``scan_en`` had a 450 ps budget. See ``face_scan_enable.rst``.
- face-2: the same placement with ``scan_en`` untimed in the flow. Scan chains
  ended on the north edge, far from their pins. See ``face_scan_chains.rst``.
- face-3: face RTL at 7033067 (16,233 cells after synthesis), U-shaped chains
  with their pins per slice, placement repair and timing views. ``ci-face``
  failed, see ``face_ci_checks.rst``.
- face-4: clean rebuild with the fixes of face-3. ``ci-face``,
  ``check-floorplan`` and the early sign-off run pass. Synthesis figures and
  the FIFO depth trial are in ``face_synthesis.rst``, the failing input for
  the floorplan check in ``face_check_floorplan.rst``.
- face-5: clean rebuild after ``RX_FIFO_DEPTH`` went from 6 to 7 (b96c268),
  17,940 cells after synthesis. The core grew to 140.40 x 120.96 um. All
  checks pass as in face-4.
- face-6: face-5's placement through the clock tree, routing and the GDS,
  with extracted parasitics from then on, and the first whole sign-off run.
  Utilization is 54.5% with the tree and 4,356 hold buffers. The DRC column
  is the router's count. See ``face_clock_tree.rst`` and ``face_route.rst``.

- face-7: clean rebuild from the RTL at 50dd8a4 with M5 supply pairs every
  2.7 um and a smaller macro-grid halo, through routing, the ECO stage, the
  GDS and the views. Slack and cells are sign-off's; the whole sign-off run
  passes (``SIGNOFF PASS``, figures in ``signoff.csv``). Utilization is 55.2%.
  See ``face_grid.rst``.

- face-8: netlist of the RTL at 1d9ad17, identical to that of 62c3698 and of
  50dd8a4 but for source-line attributes, the outline grown
  for 53% (52.70% final), spine pins clear of the top's M5 straps and a 30 ps
  hold budget on the spine inputs. Whole sign-off run passes. See
  ``face_rebuild.rst``.

- face-9: face-8's netlist with the link inputs repaired for hold 40 ps
  before the mean (c8c6d5c's ``flow.sdc``, ECO at 5 ps). Its whole sign-off
  run misses hold by 2.6 ps on one SI pin, and the record check on the new
  cell area. Two ECO changes to close it failed and were undone. See
  ``face_rebuild.rst``.
- face-9b: face-9's routed database through the ECO stage in rounds
  (bac2cbe), two rounds. Its whole sign-off run with ``--record`` (figures in
  ``signoff.csv``) passed 27 checks and failed only on the two pending rows
  that face-9's misses had left (nothing failed under them; removed since).
  A confirming whole run without ``--record`` gave ``SIGNOFF PASS``, so
  face-9b is the signed-off partition and ``build/hxe_face`` its folder.
  Its views were written again with the pins' slew limit (ee2a4a2).
  WNS and hold are sign-off's figures; area is the die's.

- top-1: RTL at b96c268 with the face-5 views (144.72 x 125.28 um), die
  452.14 x 316.98 um, every port buffer moved to its pin. Setup failed on the
  grid port's ready paths, see ``top_grid_port_cluster.rst``.
- top-2: the ready cones fenced at the west end of the spine. The port
  buffers there were pushed out of the fence, and ``check_placement`` stopped
  while the fence was in the database.
- top-3: the west port buffers in the fence and the fence removed after
  legalization. Shift first failed on the reset pins' bound, see
  ``top_shift_resets.rst``; after the fix shift has +783.7 ps of setup and
  -5.0 ps of hold. The early sign-off runs on the netlist and on the placed
  database give SIGNOFF PARTIAL, with lock, sdc, constrained, exceptions and
  placement (taps) passing, and the crossings check passes its 9 items.

- top-4: RTL at 50dd8a4 (the same netlist as before), the spine's M7 pairs at
  5.4 um instead of 10.8 um after a first drop estimate, see
  ``top_ir_estimate.rst``. Placement and timing equal top-3.

- top-5: the partition's views from its routed database (face-6), a 20 ps
  setup margin in placement repair, and the scan pins' function-mode budget
  cut to 100 ps, see ``top_scan_budget.rst``. Shift has +820.0 ps of setup.

- top-6: top-5's placement through the clock tree and global route. The
  partitions hang on a trunk of their own, clocked early by their view's
  insertion delay, see ``top_clock_tree.rst``. Slack and area are those of
  ``4_cts.odb`` on placement estimates, and the overflow is that of the
  stage's own global route. Global route
  ended without overflow, but its hold repair stalled and was stopped, so
  the stage is unfinished.

- top-7: top-5's floorplan (face-6's views) with the top's own scan chains,
  the link strips' edge rows removed, a BUFx16f partition trunk and the SI
  hold stage. Its global route overflowed and was stopped. Slack is that of
  the SI hold stage on placement estimates.
- top-8: the same flow from the floorplan on face-7's views, with a sixth of
  each layer held back in global route. Slack is the flow's view after the
  global-route repair, and the DRC column the router's count after its first
  pass, which was stopped there. See ``top_first_pass.rst``.

- top-9: top-8's scan database placed at a density of 0.40, the register tree
  delayed by seven stages so that every partition's clock pin is on time,
  tie and slew repair after the tree, the hold stage after global route, and
  detailed routing stopped after three passes. Slack is the flow's view after
  the hold stage, area that of global route, and the DRC column the router's
  count after its third pass. See ``top_second_pass.rst``. Its whole
  sign-off run gives ``SIGNOFF FAIL``, see ``top_signoff_whole.rst``.

- top-10: the flow as at ed31734 from synthesis (``-nofsm``), with the link
  port buffers kept out of the grid port fence and the strips' supply stacks
  two cuts wide. Slack is the flow's view after the hold stage and area that
  of global route. Its detailed route was stopped in the first pass once the
  strips' stacks were found on every spine rail as well.
- top-11: top-10's floorplan with the strips' supply shapes clipped to the
  strips (5987a19), run from the grid on. Slack is the flow's view after the
  hold stage. Its detailed route left 1,932 violations after three passes
  (4,088 for top-9); nothing after the route has run. See
  ``top_signoff_whole.rst``.
- top-12: top-11's synthesis on face-7's views with the link strips removed,
  early clock leaves delayed to the mean, chains ordered by clock leaf within
  windows of 24, and hold repaired in both modes at three corners (flow as
  at 232c188 for the hold stage). A first version of the chain order
  overflowed global routing and was stopped. Hold is the flow's view and
  leaves 1,548 partition link pins short (-26.8 ps at FF). See
  ``top_flow_rework.rst``.
- top-13: the top's synthesis of the RTL at b4b81e1 (38,163 cells) on
  face-8's views and the new grid (die 463.104 x 313.200 um, 54 bumps).
  Stopped in placement repair at -575.8 ps: the placer spread the grid
  port's write buffer over most of the spine. See ``top_flow_rework.rst``.
- top-13b: top-13's scan database again, with the write buffer placed as an
  upright datapath (f8eff86), the SLVT tree and the 100 um trunk (9c1fc61),
  on face-9's views. Slack is after the tree's repair; hold is before the
  hold stages. The overflow is a trial global route's
  (``congestion_trial.tcl``); the stage's own global route did not end its
  extra iterations and was stopped. Two region tries, a row-by-row datapath
  and a wider datapath came before and after it. See
  ``top13_placement.rst``.
- top-14: top-13b with the spine at 288 rows (die 463.104 x 330.480 um,
  ``TOP_SPINE_ROWS=288``), through the global route stage with no overflow;
  hold is before the hold stage. See ``top13_placement.rst``. Continued from
  the hold stage at cac9a56 (the flow's default die from then on): detailed
  route with no violation after ten passes; cells by origin after the hold
  stage. See ``top14_route.rst``. Its first ECO stage (63 hold cells) was
  stopped once flat timing had shown the partition's view optimistic; the
  ECO stage ran again from the routed database with face-9b's views as of
  ee2a4a2 and the SDCs' partition derate (300 hold cells, 112 nets over the
  slew limit). See ``top14_route.rst`` and ``flat_timing.rst``.
- top-14n: top-14's routed database passed unchanged through the ECO stage
  (``TOP_ECO_REPAIR=0``) to final views and GDS, for sign-off groups to run
  beside top-14's own ECO.
- top-15: top-14's placement run from the tree stage at e090821 (SI pins
  kept out of the tree stage's hold repair, write buffer chains regrouped),
  through the hold stage, on 4 threads. See ``top14_route.rst``.
- top-16: top-14's placement run from the tree stage with the flow at
  e6f9609, which adds to top-15 face-9b's views with the pins' slew limit and
  the SDCs' partition derate, through the hold stage on 4 threads. Not
  routed. See ``top14_route.rst``.
- top-17: top-14's route with a link port buffer at every link port in two
  rows of each edge band (``links.tcl``), through both ECO rounds, the fill,
  the final views and the GDS. The first round (flow at 183817f) left the
  3,096 nets between the link buffers and the partitions' pins without
  wires, which its clean route report did not show; the second (2819e7b)
  made and routed them with no router violation. Slack, hold and DRC are
  sign-off's (timing group; the router's count), area the die's, cells the
  top's own without taps or fillers (``make check-slvt``). Sign-off's layout,
  LVS, power and ir groups pass; it misses hold by 2.3 ps on 28 merge tap
  pins and slew by 3.9 ps on one pin. See ``top17_links.rst``.
- top-18l: top-17's route (``6_route.odb``) through the links stage as
  committed at 5f31350, which keeps room for the bands' VSS vias; no ECO.
  Its DRC is the route's. The own IR check on its links database passes
  (VDD 1.55%, VSS 1.37%). See ``top17_links.rst``.
- rel-face: the partition of the release build, from a clean checkout at
  591d4ed to aa18891 (flow unchanged between them); equal to face-9b bit for
  bit, and ``SIGNOFF PASS`` in a whole run at dbfcab8. See
  ``release_build.rst``.
- rel-top1: the top of the release build as first built, on rel-face's
  views, the first top built with the current flow from synthesis on
  (dbfcab8); slack is the hold stage's. Its setup miss came from the global
  route stage's port budgets, read before its parasitics. Its detailed route
  (14 threads) reached no violation in eight passes and was kept aside in
  ``/var/cache/hxe-build/top18r``. See ``release_build.rst``.
- release: the release build's top from its global route stage again, with
  that stage reading the SDC on its parasitics (8897496), through the hold
  stage (setup -1.0 ps, TNS -1.0 ps, hold +10.0 ps in the stage's view), the
  detailed route (no violation after eight passes, 2 h 17 min on 14
  threads) and the links stage. Slack is the first ECO round's check on the
  extracted links database (the flow's view, FF for hold, link nets
  unrouted); no ECO round has run. See ``release_build.rst``.
- rel-eco1: the release build's first ECO round (55 hold cells, 100 slew
  buffers), routed to no violation in 1 h 47 min on 14 threads; slack in
  the flow's view after its extraction. See ``release_build.rst``.
- rel-eco2: the second round (31 hold cells, 5 buffers); its router stopped
  on DRT-1231, retried in the same session and left 1,979 violations; set
  aside, not a result. See ``release_build.rst``.
- face-10: the partition with the control inputs' hold credit removed
  (e3fa34f), built in the release clone; its ECO routes each round in a
  session of its own and retried DRT-1231 once (682be0d). Slack is
  sign-off's. See ``face10_top20.rst``.
- top-20: the top with the APB first-access and status-order repairs
  (b41bde1) on face-10's views, in the release clone, through two ECO
  rounds, fill and GDS. Slack is sign-off's; DRC counts the kit deck's
  markers in sign-off's drawn windows; area is sign-off's cell area of the
  top's own cells (the partitions left out). See ``face10_top20.rst``.
- top-20b: top-20 after the metal-only ECO at f4c0538 (one clock gate to
  SLVT, 26 M1 patches on pin bars). Slack and DRC from its sign-off run;
  with the empty pending list its release run (d86aa35) gives ``SIGNOFF
  PASS``. See ``face10_top20.rst``.

Top areas include the six partitions (108,783 um2 up to top-7). The top's hold figures
have no clock tree and no hold repair behind them. A clean rebuild of top-3
in another folder gave the same netlist, cells and slack.

Run times of top-3 on 4 threads, from a clean build folder:

================= ======
target            time
================= ======
``top-synth``     66 s
``top-floorplan`` 242 s
``top-place``     430 s
``top-report``    248 s
================= ======

``top-floorplan`` includes the grid, whose two passes for the edge strips
take most of its time, and ``top-report`` both modes and a trial global
route. ``make top-bumps`` rewrites ``signoff/hxe_top.bumps.toml`` from the
grid and ``make top-image`` the picture.

Face-5 in the shift mode: setup +2,297.9 ps at SS, hold +0.3 ps at FF. No run
has a clock tree or routing yet, so no DRC count exists.

Run times of face-5 on 8 threads, from a clean build folder:

=================== ======
target              time
=================== ======
``face-synth``      45 s
``face-floorplan``  48 s
``ci-face``         222 s
``face-place``      42 s
``check-floorplan`` 4 s
``face-views``      34 s
``face-report``     73 s
=================== ======

``face-floorplan`` includes the grid and the scan swap, ``ci-face`` global
placement and the checks of both modes, and ``face-place`` the repair after
global placement.
