Runs
====

Each run that decided something has a record beside this table. Figures are
at SS for setup and FF for hold, in ps, with ideal clocks until a clock tree
is built. Overflow is global-route overflow, and DRC counts the router's
markers. Cell area is in um2: the synthesized netlist's for ``cluster-place-1``
(tiles and SRAMs included), ``synth-13`` and ``tile-stage-bal.``, and the
standard cells of the run's own database elsewhere. A dash means that the
record holds no area figure.

=================  ===========  ==========  ==========  =======  ========  ======  =============  ========================
run                stage        WNS         TNS         hold     overflow  DRC     cell area      record
=================  ===========  ==========  ==========  =======  ========  ======  =============  ========================
tile-place-1       placement    +73.3       0           +9.5     not run   -       4,835          tile-place-1.rst
tile-place-2       placement    +155.4      0           +9.6     not run   -       4,795          tile-place-2.rst
cluster-place-1    placement    -260.7      -220,569    -8.6     see rec.  -       92,835         cluster-place-1.rst
synth-13           placement    +137.1      0           +9.5     not run   -       4,295          synth-13.rst
cluster-place-2    global pl.   not run     -           -        stalled   -       5,814          cluster-place-2.rst
cluster-place-3    placement    +20.6       0           -7.7     27,451    -       5,881          cluster-place-3.rst
bench-workload     RTL bench    -           -           -        -         -       -              bench-workload.rst
tile-cts-1         clock tree   +64.0       0           +5.0     not run   -       4,907          tile-cts-1.rst
tile-stage-bal.    placement    +274.7      0           -        not run   -       4,245          tile-stage-balance.rst
cluster-gather     placement    +8.5        0           -        not run   -       -              cluster-gather.rst
cluster-place-4    placement    -90.7       -11,557     -0.2     4,132     -       5,889          cluster-place-4.rst
cluster-place-5    placement    +35.7       0           -51.2    118       -       -              cluster-place-5.rst
tile-route-1       det. route   stopped     -           -        0         14,210  -              tile-route-1.rst
tile-cts-2         clock tree   +46.7       0           +5.1     0         -       -              tile-cts-2.rst
tile-route-2       det. route   running     -           -        0         1,672   -              tile-route-2.rst
cluster-cts-1      clock tree   +0.2        0           -264.8   -         -       -              cluster-cts-1.rst
cluster-grt-1      global rt.   -           -           -        36        -       -              cluster-grt-1.rst
flat-cts           clock tree   -28.7       -108.5      -124.7   -         -       -              flat-cts.rst
signoff-cts        clock tree   -           -           -        -         -       -              signoff-cts.rst
cluster-cts-2      clock tree   +1.2        0           -77.9    -         -       -              cluster-cts-2.rst
tile-route-3       final        +46.8       0           -58.0    0         0       5,481          tile-route-3.rst
tile-eco-1         ECO          stopped     -           -        -         -       -              tile-eco-1.rst
cluster-route-1    global rt.   -           -           -        3         -       -              cluster-route-1.rst
cluster-route-2    global rt.   -           -           -        22        -       -              cluster-route-1.rst
cluster-route-3    det. route   stopped     -           -        22        26,476  -              cluster-route-3.rst
flat-tile-routed   mixed        -24.9       -872.3      -86.9    -         -       -              flat-tile-routed.rst
signoff-final      final        +46.8       0           -58.0    -         -       -              signoff-final.rst
tile-eco-2         ECO          stopped     -           -        -         -       -              tile-eco-2.rst
tile-route-4       final        +46.8       0           -58.0    0         0       5,481          tile-route-4.rst
cluster-cts-3      clock tree   +0.95       0           -90.0    -         -       -              cluster-cts-3.rst
cluster-route-4    det. route   -           -           -        88        25,010  -              cluster-route-4.rst
signoff-cluster-1  final        -225.1      see rec.    -226.1   -         -       -              signoff-cluster-1.rst
tile-route-5       final        +48.8       0           +4.9     0         0       5,604          tile-route-5.rst
cluster-cts-4      clock tree   +0.56       0           -96.4    -         -       -              cluster-cts-4.rst
cluster-route-5    det. route   -           -           -        87        26,141  -              cluster-route-5.rst
signoff-tile-2     final        +48.8       0           +4.9     -         0       5,604          signoff-tile-2.rst
signoff-cluster-2  final        -192.2      see rec.    -183.1   -         -       7,069          signoff-cluster-2.rst
tile-route-6       final        +44.2       0           +3.6     0         0       5,587          tile-route-6.rst
tile-eco-3         ECO          stopped     -           -        -         1,477   -              tile-eco-3.rst
cluster-place-6    placement    +73.2       0           -        82        -       -              cluster-place-6.rst
cluster-cts-5      global rt.   -1.1        -           -86.2    143       -       -              cluster-cts-5.rst
cluster-grt-2      global rt.   -           -           -        0 on M7   -       -              cluster-grt-2.rst
cluster-place-7    placement    +16.3       -           -        52        -       -              cluster-place-7.rst
cluster-cts-6      clock tree   -155        -           -        -         -       -              cluster-cts-9.rst
cluster-cts-7      clock tree   stopped     -           -        -         -       -              cluster-cts-9.rst
cluster-cts-8      clock tree   stopped     -           -128.7   -         -       -              cluster-cts-9.rst
cluster-cts-9      clock tree   +2.12       -           -68.1    -         -       -              cluster-cts-9.rst
tile-eco-4         ECO          -           -           -        -         246     -              tile-eco-4.rst
tile-route-7       final        +52.5       0           +4.7     0         0       5,591          tile-route-7.rst
cluster-cts-10     global rt.   +0.71       -           -47.8    0         -       -              cluster-cts-12.rst
cluster-cts-11     global rt.   -31.35      -           +9.28    0         -       -              cluster-cts-12.rst
cluster-cts-12     clock tree   -2.97       -           +9.28    -         -       -              cluster-cts-12.rst
cluster-route-6    final        -265.1      see rec.    -214.4   0         0       -              cluster-route-6.rst
cluster-route-7    det. route   stopped     -           -        0         23,132  -              cluster-grt-3.rst
cluster-grt-3      global rt.   -6.67       -           -124.7   0         -       -              cluster-grt-3.rst
cluster-grt-4      global rt.   -186.27     -           -125.8   0         -       -              cluster-grt-4.rst
cluster-grt-5      global rt.   -221.53     -49,963     -78.6    0         -       -              cluster-grt-5.rst
cluster-route-8    det. route   stopped     -           -        0         2       -              cluster-route-8.rst
cluster-grt-6      global rt.   -201.65     -34,402     -53.5    0         -       -              cluster-grt-6.rst
cluster-route-9    det. route   -299.0      -           -67.5    0         2       8,568          cluster-route-9.rst
signoff-cl.-3      signoff      -299.0      -           -67.5    0         2       8,568          signoff-cluster-3.rst
tile-route-8       final        +52.5       0           +4.7     0         0       5,591          tile-route-8.rst
signoff-tile-3     signoff      +52.5       0           +4.7     -         0       5,591          tile-route-8.rst
cluster-cts-13     clock tree   -51.5       -           stopped  -         -       -              cluster-cts-13.rst
cluster-cts-14     clock tree   -30.1       -           stopped  -         -       -              cluster-cts-13.rst
cluster-cts-15     global rt.   -173.0      -           -82.2    -         -       -              cluster-cts-13.rst
cluster-cts-16     global rt.   -231.1      -           -93.4    -         -       -              cluster-cts-13.rst
cluster-place-8    placement    +61.3       -           -50.5    56        -       -              cluster-cts-17.rst
cluster-cts-17     global rt.   -163.6      -           -38.3    0         -       -              cluster-cts-17.rst
cluster-cts-18     global rt.   -59.8       -           stopped  0         -       -              cluster-cts-17.rst
cluster-grt-7      global rt.   -165.5      -           -24.6    0         -       -              cluster-cts-17.rst
cluster-grt-8      global rt.   -59.8       -           stopped  0         -       -              cluster-cts-17.rst
cluster-rep-1      global rt.   -159.5      -           -68.0    -         -       -              cluster-rep-1.rst
cluster-route-10   det. route   stopped     -           -        0         1,207   -              cluster-route-10.rst
cluster-cts-19     clock tree   -8.2        -           +9.8     -         -       -              cluster-cts-19.rst
cluster-grt-9      global rt.   stopped     -           -        -         -       -              cluster-cts-19.rst
cluster-place-9    placement    -           -           -        -         -       -              cluster-grt-11.rst
cluster-grt-10     global rt.   -154.2      -           -80.2    0         -       -              cluster-grt-11.rst
cluster-grt-11     global rt.   -114.5      -           -50.4    0         -       -              cluster-grt-11.rst
cluster-grt-12     global rt.   -170.6      -           -78.7    0         -       -              cluster-grt-11.rst
tile-route-9       final        +52.5       0           +4.7     0         0       5,591          tile-route-9.rst
signoff-tile-4     signoff      +52.5       0           +4.7     -         0       5,591          tile-route-9.rst
cluster-place-10   placement    -           -           -        -         -       -              cluster-route-11.rst
cluster-cts-20     clock tree   -2.7        -           +10.0    -         -       -              cluster-route-11.rst
cluster-grt-13     global rt.   -157.5      -           -55.8    0         -       -              cluster-route-11.rst
cluster-route-11   final        -154.6      -           -47.1    0         0       7,663          cluster-route-11.rst
signoff-cluster-4  signoff      -154.6      -           -47.1    -         0       7,663          signoff-cluster-4.rst
cluster-eco-1      ECO          stopped     -           -        -         -       -              cluster-eco-1.rst
bench-mends        RTL bench    -           -           -        -         -       -              bench-mends.rst
tile-route-10      final        +52.5       0           +4.7     0         0       5,591          tile-route-10.rst
cluster-place-11   placement    +31.3       0           -61.0    -         -       -              cluster-route-12.rst
cluster-cts-21     clock tree   -1.4        -           +10.0    -         -       -              cluster-route-12.rst
cluster-grt-14     global rt.   -140.7      -           -157.9   0         -       -              cluster-route-12.rst
cluster-route-12   final        -186.0      -           -192.2   0         0       8,927          cluster-route-12.rst
signoff-cluster-5  signoff      -186.0      -           -192.2   -         0       8,927          signoff-cluster-5.rst
cluster-eco-2      ECO          -327.3      -           -77.9    -         0       -              cluster-eco-2.rst
cluster-eco-3      ECO          -217.3      -           -52.3    -         0       9,256          cluster-eco-2.rst
signoff-cluster-6  signoff      -217.3      -           -52.3    -         0       9,256          signoff-cluster-6.rst
cluster-eco-4      ECO          -71.5       -           -4.4     -         0       9,259          cluster-eco-4.rst
signoff-cluster-7  signoff      -71.5       -           -4.4     -         0       9,259          signoff-cluster-7.rst
cluster-eco-5      ECO          -73.9       -           -10.4    -         0       -              cluster-eco-5.rst
signoff-cluster-8  signoff      stopped     -           -        -         -       -              cluster-eco-5.rst
=================  ===========  ==========  ==========  =======  ========  ======  =============  ========================

``tile-stage-bal.`` and ``cluster-gather`` were placed in separate work
folders to judge RTL changes. ``tile-route-1`` was stopped in detailed
routing; its DRC figure is the router's count after the first pass, and
``tile-route-2``'s after the second.
``flat-cts`` is flat timing across both levels, with estimated wires,
``flat-tile-routed`` the same with the routed tile and the cluster's estimates, and
``signoff-cts`` the whole signoff runs on the clock-tree databases.
``cluster-cts-1`` repaired setup only, and its overflow is not yet read after
the tree. ``tile-route-3``'s timing figures are signoff's on the extracted
database (hold -58.0 ps is the shift mode's scan enable, -1.5 ps the
functional mode's worst), and its DRC figure is the router's.
``cluster-route-3``'s DRC figure is the router's count after its first
pass, and so is ``cluster-route-4``'s, whose route stopped there by setting.
``signoff-cluster-1``'s figures are signoff's on the one-pass route; that run
was stopped in its rule check. ``tile-route-5``'s timing figures are those of
its whole signoff run, ``signoff-tile-2``, which passes; ``cluster-route-5``'s
DRC figure is the router's count after its one pass, and
``signoff-cluster-2``'s figures are signoff's on that route. ``cluster-place-1`` was made with 16 tiles, before ``TILES`` was set to 13,
so its figures are those of the earlier strip. ``cluster-place-2``, the first
with 13 tiles, was stopped in global placement because it did not converge;
``cluster-place-3`` placed without the routability mode.
``tile-route-6``'s timing figures are those of its whole signoff run, which
failed on slew only; ``tile-eco-3``'s DRC figure is the router's count after
the first pass of its second attempt, when it was stopped.
``cluster-place-6``'s overflow is the place report's own global route, and
``cluster-cts-5``'s the global route after 20 of its 50 rounds; its WNS and
hold are the tree step's, on placement parasitics.
``cluster-grt-2`` is a set of first global routes on ``cluster-cts-5``'s
database with three tile abstracts; its figure is M7 overflow after the first
route without the M6 obstructions. ``cluster-place-7``'s overflow is the
place report's own global route. ``cluster-cts-6`` to ``cluster-cts-8`` were
stopped in or after the tree step; ``cluster-cts-6``'s WNS is setup after the
tree, and ``cluster-cts-8``'s hold the repair's start at a 25 ps margin.
``cluster-cts-9``'s figures are the tree step's after repair, on placement
parasitics. ``tile-eco-4``'s DRC figure is the router's after its second
attempt; its database is not used.
``tile-route-7``'s timing figures are those of its whole signoff run, which
passes (SIGNOFF PASS).
``cluster-cts-10`` to ``cluster-cts-12``'s WNS and hold are the tree step's,
on placement parasitics; ``cluster-cts-10`` was built on views of the tile's
tree-step database, and its hold figure is the stalled repair's. The overflow
of ``cluster-cts-10`` and ``cluster-cts-11`` is that of the flow's global
route, after all its rounds.
``cluster-route-6``'s DRC figure is the router's after its last pass, and
its timing figures are signoff's on a database whose clock chain nets lost
their parasitics to a name clash (see the record).
``cluster-route-7`` was killed for memory in its second router pass; its DRC
figure is the router's after the first. ``cluster-grt-3``'s figures are its
repair's on global-route parasitics, the hold repair stopped while stalled;
its overflow is that of the first global route.
``cluster-grt-4`` reads ``cluster-route-7``'s global route without repair;
``cluster-grt-5``'s figures are those on global-route parasitics after its
chain step and repair (hold at SS), and its overflow is that of the global
route before them.
``cluster-route-8`` was stopped after its 40th router pass, and its DRC figure is the router's there.
``cluster-grt-6``'s figures are those on global-route parasitics after its
chain step and repair (hold at SS), as for ``cluster-grt-5``.
``cluster-route-9``'s timing figures are those of its whole signoff run,
``signoff-cluster-3``, and its DRC figure is the router's after its 24th
pass; its overflow is that of ``cluster-grt-5``'s global route.
``cluster-cts-13`` and ``cluster-cts-14`` were stopped in the tree step's
hold repair, and ``cluster-cts-15`` and ``cluster-cts-16`` with the machine,
in the global-route step's repair; the figures of the last two are those after
the chain step on global-route parasitics, before that repair.
``cluster-place-8``'s figures are its place report's. The figures of
``cluster-cts-17`` and ``cluster-grt-7`` are those after the global-route
step's repair, on its parasitics; ``cluster-cts-18`` and ``cluster-grt-8``
were stopped in that step's hold repair, and their WNS is the setup repair's
end.
``cluster-place-9`` was placed on tile views written from the tile's
tree-step database, for the comparison of ``cluster-grt-10`` to
``cluster-grt-12``, whose figures are those after the global-route step's
repair, on its parasitics.
``cluster-grt-13``'s figures are those after the global-route step's repair,
on its parasitics. ``cluster-route-11``'s timing figures are those of its
whole signoff run, ``signoff-cluster-4``.
``cluster-place-11``'s figures are its place report's (setup at SS, hold at
FF, ideal clocks). ``cluster-grt-14``'s are those after the global-route
step's repair, on its parasitics, and ``cluster-route-12``'s those of its
whole signoff run, ``signoff-cluster-5`` (hold at SS, the worse corner).
``cluster-eco-2``'s timing figures are those of a signoff run on its
database that was stopped after its timing checks (hold at FF in shift, the
worst), and ``cluster-eco-3``'s those of its whole signoff run,
``signoff-cluster-6`` (hold at FF in shift); their DRC figure is the
router's. ``cluster-eco-4``'s timing figures are those of its whole signoff
run, ``signoff-cluster-7`` (hold at FF, equal in func and shift), and its
DRC figure the router's. ``cluster-eco-5``'s are those of
``signoff-cluster-8``, which was stopped after its timing and clock checks;
that round is not kept.
