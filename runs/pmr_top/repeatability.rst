Repeatable top build
====================

Two builds of the top from the same commit did not give the same layout. In release
1.1's run the top needed an ECO for hold (-0.064 ns at fast before it), while the top
that the working build had made on the identical partition routed with +0.045 ns and
needed none. ``make repeat-check`` (scripts/compare_builds.py) compares two build
folders stage by stage by content. On those two builds it stops at the first stage, the
top's synthesized netlist::

    top_synth/pmr_top.v        77ae0b22114d4888 a2fcb19149853bc0 DIFFERS
      first at line 128691:
      < b'  wire \\track_loop$pmr_top.u_track_loop_track_adders.n6[0] ;\n'
      > b'  wire \\track_loop$pmr_top.u_track_loop_track_adders.n2[0] ;\n'

Every later output of the top differed as well. The partition's outputs were equal,
except its GDS and one database (below).

Causes and fixes
----------------

The synthesis script moves the tracking loop's adders into a module of their own with
Yosys's ``submod``, which names the new module's ports after the wires they stand for.
A wire without a public name gets ``n`` and a counter, taken in the order of the wires'
addresses in memory, so two runs of one commit named 78 nets ``n2`` or ``n6``. The names
set the order of the nets in the netlist and in every database after it, and the placer
and routers then made different choices from the first stage on (global route's timing
after the clock trees were balanced read -0.716 and -0.542 ns of setup in the two
builds). ``submod -hidden`` keeps the ports on the wires' own names, and two syntheses of
one commit now give the same netlist. The netlist is otherwise the same function with
1697 rather than 1710 buffers.

The stream writer stamps the GDS library and each structure with the time of writing,
so two streams of one layout differed in those bytes alone. scripts/gds_stamp.py sets
them to the commit's time after every stream, the partition's, the top's and both ECOs'.

The repeatable netlist exposed one assumption of the global-route stage. It took the
AXI clock's delay chain from the tree stage to be 14 stages long, which it had been in
every earlier build, and stopped on the missing fourteenth when the tree stage put 13.
It now counts them.

Two builds from empty
---------------------

Two clones of one commit (release 1.1's partition views copied into both, synthesis,
floorplan, placement, trees, global and detailed route and the GDS of the top run from
empty with ``TOP_THREADS`` and ``TOP_ROUTE_THREADS`` at 12, side by side on disjoint
cores) gave::

    top_synth/pmr_top.v                 same
    top_floorplan/floorplan.def         same
    top_place/placed.def                same
    top_cts/tree.odb, cts.odb           same
    top_route/balanced.odb              same
    top_route/repaired.odb              differs in bytes, its DEF the same
    top_route/global_route.odb          same
    top_route/route.guide               same
    top_route/route.odb                 same
    top_final/final.def, final.v        same
    pmr_top/final.odb                   same
    pmr_top/final.gds                   same after the dates are set

Both routed with setup +0.474 ns and hold -0.032 ns at fast on the flow's own
extraction, no router violation. The clones were made before the stream dates were
set by the flow, so their GDS files were compared after scripts/gds_stamp.py had set
both to one time; they were then equal byte for byte. The ECO stage was not run on
these two builds.

The one database that differs is written after global route's repair and before its
last full route. The DEF written from it is the same in both builds, and the next
stage's database, the guides and every later output are equal, so the difference lies
in the router's stored working state, not in the layout. ``make repeat-check`` reports
such a database and leaves the verdict to the DEF, netlists and GDS. The partition's
own global-route database (``5_1_grt.odb``) likewise differed in bytes between the
working build and release 1.1's, with equal routed databases and DEF after it.

Not covered here: the partition was copied into both clones, so this shows the top
alone. The partition had repeated between the working build and release 1.1's run at
the same thread count. A build at another thread count is not expected to repeat.

Release 1.2's two builds
------------------------

Release 1.2's run (runs/release_run_f0c045e.rst) built the top once more from empty in a second
clone of its commit, on the run's own partition views, with the same thread counts and
on overlapping cores, and through the ECO stage and its install this time. ``make
repeat-check`` found every stage the same, the stamped GDS and the ECO's layout
included, with ``top_route/repaired.odb`` again the one database that differs in bytes
alone. The routed GDS before the ECO and both ECO databases were equal as well, and the
detailed router went through the same violation counts pass by pass in both builds.
