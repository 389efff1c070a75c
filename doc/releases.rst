.. ==========================================================================
.. releases.rst: every release, its commit, its runs and how it is built
.. ==========================================================================

==============================
Tuamotu-SIE releases
==============================

1 Releases
==========

Every release of Tuamotu-SIE is a commit on the main line of this
repository, so a fresh clone holds all of them. A release is found and
built by its full commit hash alone (section 3). The tags ``v1.0`` to
``v1.12`` stand on these commits in the repository where the releases were
made, but a clone does not carry tags, and no step in this document needs
one.

Each release was signed off by the sign-off command from a fresh clone with
an empty build folder: first a whole run with ``--record``, then the
release runs with ``--release``, from release 1.1 on a second fresh clone
(release 1.0's on the first clone, brought to the release runs' commit).
The commit of a
release is the one that its tag was last made on. Each was compared with
its release record (section 2): in every release the commits between the
release runs' commit and the release commit change the README, the run
records, the documents under ``doc/`` or the tool table
``tools/README.rst`` only (``git diff --stat`` of each pair, read for this
document), so the release commit builds what the release runs signed off.

Table 1 gives each release's commit and what it changed.

.. list-table:: Table 1: releases and their commits
   :header-rows: 1
   :widths: 7 46 47

   * - Release
     - Commit (tag)
     - Change
   * - 1.0
     - ``be8e7fb952b5cdf711dd4808953aba7d4441693f`` (``v1.0``)
     - The engine as first closed: the lane ``sie_lane`` and the top
       ``sie_top`` at ``clk_core`` 1.0 ns.
   * - 1.1
     - ``813b48d5b99d1a050881438af6cc9c1e9eaf8651`` (``v1.1``)
     - Every memory clocked through a gate enabled by its access, every
       register bank of eight bits or more with a load enable clocked
       through a gate of its own, and LVT cells with setup slack swapped to
       RVT after routing.
   * - 1.2
     - ``88aa1cff7b1535652aec3b10d0d5a3a96370a18c`` (``v1.2``)
     - Release 1.1's design in outlines re-derived for area: the lane
       narrowed to 101.034 x 99.900 um and the top's west half with it.
   * - 1.3
     - ``d9f3c26c7e72d6332f454e24b15bb0a9bfdfb390`` (``v1.3``)
     - ECO 1, a functional change of the configuration map on release 1.2's
       routed top, signed off as ``sie_top_eco1``.
   * - 1.4
     - ``42b14d2a172bf0576f46a6cc1099dd32e1e8daef`` (``v1.4``)
     - Revision B: a full build with release 1.3's function in the RTL,
       spare-cell clusters, a metal-programmable ``REVISION[7:0]``, a lane
       with no overflowed edge at six seeds, every bump on its rail's strap.
   * - 1.5
     - ``d111e4deabfd400aa535c67a24b357f4d868ef45`` (``v1.5``)
     - ECO 2, a metal-only change of revision B's routed top: the epoch in
       bits 15:8 of every error report, signed off as ``sie_top_eco2``.
   * - 1.6
     - ``b61fa94481bfed426745e20f48ec77455e05e3e1`` (``v1.6``)
     - Revision C: a full build closed with ``clk_core`` at 0.909 ns
       (1.1 GHz) at SS, with ECO 2's function in the RTL.
   * - 1.7
     - ``b6b11dab93b8cd650ee90b7fee1bce47f9b31ec0`` (``v1.7``)
     - Revision D: the hub bitmap cache on sixteen ``fakeram_256x64`` banks
       after ``fakeram_256x128`` was withdrawn.
   * - 1.8
     - ``2efdecfa8d6e989592d90dfb0704ac793f8fdfb9`` (``v1.8``)
     - The derivative top ``sie_top_rect``, a 214.236 x 360.240 um
       rectangle, beside the L ``sie_top``; lane and L unchanged.
   * - 1.9
     - ``4853b6102129d1a807b43a97159a395206f2ee06`` (``v1.9``)
     - This document and a short README; no change to the design, the
       flow, the constraints, the limits or any figure of release 1.8.
   * - 1.10
     - ``69cab3d1d20a0d4a772d698018247d89f1345562`` (``v1.10``)
     - ``scan_en`` timed in the shift mode of both levels and both tops,
       and the timing views with the scan ports' setup arcs; the layouts
       are release 1.9's.
   * - 1.11
     - ``15e12e3b8e4d73e21ae54b405e846db8008ac70e`` (``v1.11``)
     - Documents only: the reset steps and their bounds, the reset length
       in ``clk_core`` cycles, and port rules that were unstated; no
       change to the design, the flow, the constraints, the limits or any
       figure of release 1.10.
   * - 1.12
     - ``68b29ef1c1e05843c1ca146ba6ec91183f61bb20`` (``v1.12``)
     - Documents only: when a lane's probe task gives its count, with
       IDs of list b after its last request; no change to the design, the
       flow, the constraints, the limits or any figure of release 1.11.

2 Runs of each release
======================

Table 2 gives, for each release, its sign-off runs with ``--record``, its
release runs with ``--release``, the commit of each fresh clone, and the
run record that holds their figures. The runs are those of the table of
runs (``runs/README.rst``); section 4 gives each release's main figures.

.. list-table:: Table 2: sign-off runs, release runs and records
   :header-rows: 1
   :widths: 7 28 35 30

   * - Release
     - Sign-off runs, commit
     - Release runs, commit
     - Record
   * - 1.0
     - L10, T12 on ``e517a3f``
     - L11, T13 on ``2ebb550``, in the build of L10 and T12 (make rebuilt
       nothing)
     - ``runs/clean_rebuild.rst``, ``runs/release_1_0.rst``
   * - 1.1
     - L14, T16 on ``a2522a4``
     - L15, T17 on ``813b48d``, the release commit itself; the record was
       added by the next commit, ``b1acf6c``
     - ``runs/release_1_1.rst``
   * - 1.2
     - L17, T19 on ``ca58cf9``
     - L18, T20 on ``3710358``
     - ``runs/release_1_2.rst``
   * - 1.3
     - L19, T22, T23 on ``b698c96``
     - L20, T24, T25 on ``dac0511``
     - ``runs/release_1_3.rst``
   * - 1.4
     - L22, T27 on ``4f2c7be``
     - L23, T28 on ``a44ce92``
     - ``runs/release_1_4.rst``
   * - 1.5
     - L24, T30, T31 on ``346c40f``
     - L25, T32, T33 on ``8163423``
     - ``runs/release_1_5.rst``
   * - 1.6
     - L29, T38 on ``c1b5dc7``
     - L30, T39 on ``7a453d8``; the release commit adds documents after
       the record's commit ``0ef953b``
     - ``runs/speed_02_revision_c.rst``
   * - 1.7
     - L32, T41 on ``a9cadc7``
     - L33, T42 on ``eddcff2``
     - ``runs/cache_01_revision_d.rst``
   * - 1.8
     - L34, T43, R1 on ``3a2ad18``
     - L35, T44, R2 on ``b33d67d``
     - ``runs/rect_01_derivative.rst``
   * - 1.9
     - none: the design and its files are release 1.8's
     - L36, T45, R3 on ``4853b61``, the release commit itself; the record
       was added by the next commit
     - section 4.10
   * - 1.10
     - L37, T46, R4 on ``3de653d``
     - L38, T47, R5 on ``69cab3d``, the release commit itself; the record
       was added by the next commit
     - ``runs/scan_01_shift_timing.rst``
   * - 1.11
     - none: the design and its files are release 1.10's
     - L39, T48, R6 on ``15e12e3``, the release commit itself; the record
       was added by the next commit
     - section 4.12, ``runs/function_12_reset_steps.rst``
   * - 1.12
     - none: the design and its files are release 1.11's
     - L40, T49, R7 on ``68b29ef``, the release commit itself; the record
       was added by the next commit
     - section 4.13, ``runs/function_13_probe_completion.rst``

The release runs' commits, with their full hashes as the hand-off
manifests of those runs name them, are 2ebb550505c8bf53a19a0e17453d8f4756cb4500
(1.0), 813b48d5b99d1a050881438af6cc9c1e9eaf8651 (1.1),
3710358b342fee3c48c834d827d9ce851cb6402c (1.2),
dac0511340deb57159b53a5b4aa9f9ab4bcea138 (1.3),
a44ce925b8246b8731adce873ad570961f423474 (1.4),
816342390d40b321fc9cd9f1b72189bbda630380 (1.5),
7a453d8c393f12f00543b8819f0158146ddc0404 (1.6),
eddcff2db5ec71d3a9f49885626ea949a521bdb6 (1.7),
b33d67d5babb415fef84f631ca499e00d6ce7427 (1.8),
4853b6102129d1a807b43a97159a395206f2ee06 (1.9),
69cab3d1d20a0d4a772d698018247d89f1345562 (1.10),
15e12e3b8e4d73e21ae54b405e846db8008ac70e (1.11) and
68b29ef1c1e05843c1ca146ba6ec91183f61bb20 (1.12).

3 Building a release
====================

3.1 Procedure
-------------

A release is built in a fresh clone with an empty build folder, with the
installed ASAP7 platform, the tools that the commit's ``tools/README.rst``
names, and, for ``make signoff``, the sign-off command::

   git clone REPOSITORY sie
   cd sie
   git checkout COMMIT      # the release's full hash from Table 1
   make                     # every result of that release into build/
   make signoff             # or: rebuild and run its sign-off

``build/`` must be absent or empty before ``make``. Each commit's make
include sets its own thread count (``THREADS``, 4 in release 1.0 and 8
from release 1.1 on); the layouts repeat exactly at a fixed thread count,
so the default is the one to use. ``make signoff`` at an old commit judges
that commit against its own limits, so its lock item passes only with the
lock folder of that release's time beside the clone.

3.2 What each commit builds
---------------------------

Table 3 says what ``make`` and ``make signoff`` do at each release commit.
The sign-off runs of ``make signoff`` are each followed by the project's
own checks and the hand-off check.

.. list-table:: Table 3: what each release commit builds
   :header-rows: 1
   :widths: 7 53 40

   * - Release
     - ``make``
     - ``make signoff`` runs the sign-off command on
   * - 1.0 to 1.2
     - the lane and the top to GDS, their pictures and the hand-off folder
     - ``sie_lane``, ``sie_top``
   * - 1.3
     - release 1.2's lane and top, then ECO 1 on a copy of the routed top;
       ECO 1's patches, scripts and configuration are in this tree only
     - ``sie_lane``, ``sie_top``, ``sie_top_eco1``
   * - 1.4
     - revision B's lane and top with spares and the metal-ID row
     - ``sie_lane``, ``sie_top``
   * - 1.5
     - revision B's lane and top exactly as release 1.4, then ECO 2's
       patches on a copy in the build folder and the ECO on the routed top;
       the hand-off folder holds ECO 2's top. ECO 2's patches, scripts and
       ``sie_top_eco2`` configuration are in this tree only
     - ``sie_lane``, ``sie_top``, ``sie_top_eco2``
   * - 1.6
     - revision C's lane and top, with the eight-bank cache on
       ``fakeram_256x128``, which the installed kit still ships; the tree's
       own withdrawal script withdraws the 256x256 shape alone
     - ``sie_lane``, ``sie_top``
   * - 1.7
     - revision D's lane and the L alone
     - ``sie_lane``, ``sie_top``
   * - 1.8 to 1.12
     - the lane, the L and the rectangle, from one netlist, with their
       pictures and the hand-off folder
     - ``sie_lane``, ``sie_top``, ``sie_top_rect``, then the hand-off
       names check and its planted clash

3.3 Builds from the release commits
-----------------------------------

For this document each release commit was built again on 2026-12-25: a
fresh clone of this repository, checked out at the release commit with an
empty build folder and no lock folder beside it, ran ``make`` at the
commit's own thread count. Table 4 gives what each build gave. Every build
ended with status 0 and left its tree clean (``git status`` listed no
change). Where the release's record holds the SHA-256 of the final DEF
files (releases 1.3 to 1.8), the build gave the same files, so it gives
that release's layouts. The records of releases 1.0 to 1.2 hold no such
checksum. Release 1.2's build gave the files of a build of the same commit
recorded with release 1.3; the builds of releases 1.0 and 1.1 are shown
to complete, not to give the released layouts.

.. list-table:: Table 4: ``make`` at each release commit, fresh clones
   :header-rows: 1
   :widths: 8 14 8 30 40

   * - Release
     - Commit
     - Threads
     - Result
     - Final DEF files against the release's own build
   * - 1.0
     - ``be8e7fb``
     - 4
     - status 0; sie_lane ``19eafa99...``, sie_top ``3509d6c3...``
     - the release's record holds no checksum
   * - 1.1
     - ``813b48d``
     - 8
     - status 0; sie_lane ``76064bb8...``, sie_top ``686d1fdb...``
     - the release's record holds no checksum
   * - 1.2
     - ``88aa1cf``
     - 8
     - status 0; sie_lane ``e69ab133...``, sie_top ``866a897d...``
     - the release's record holds no checksum; equal to the build of the
       same commit in ``runs/top_13_eco1.rst`` and to L19 and T22
   * - 1.3
     - ``d9f3c26``
     - 8
     - status 0; sie_lane ``e69ab133...``, sie_top ``866a897d...``, sie_top_eco1 ``26b9425d...``
     - equal to L19, T22 and T23 (``runs/release_1_3.rst``)
   * - 1.4
     - ``42b14d2``
     - 8
     - status 0; sie_lane ``d87fe398...``, sie_top ``554d85b6...``
     - equal to L22 and T27 (``runs/release_1_4.rst``)
   * - 1.5
     - ``d111e4d``
     - 8
     - status 0; sie_lane ``d87fe398...``, sie_top ``554d85b6...``, sie_top_eco2 ``8eda41b6...``
     - equal to L24, T30 and T31 (``runs/release_1_5.rst``)
   * - 1.6
     - ``b61fa94``
     - 8
     - status 0; sie_lane ``f806325b...``, sie_top ``d6fc9462...``
     - equal to L29 and T38 (``runs/speed_02_revision_c.rst``)
   * - 1.7
     - ``b6b11da``
     - 8
     - status 0; sie_lane ``f806325b...``, sie_top ``1656381b...``
     - equal to L32 and T41 (``runs/cache_01_revision_d.rst``)
   * - 1.8
     - ``2efdecf``
     - 8
     - status 0; sie_lane ``f806325b...``, sie_top ``1656381b...``, sie_top_rect ``46a0635d...``
     - equal to L34, T43 and R1 (``runs/rect_01_derivative.rst``)

The checksums as each build printed them (``sha256sum`` of the final DEF
files)::

   release 1.0, commit be8e7fb952b5cdf711dd4808953aba7d4441693f
      19eafa99c5589ecba31721368919ee9ad33bfaf44f273ca0f5481c2387d5c38c  build/sie_lane/final.def
      3509d6c34a180e8c7e5d32cde4e056a385bf579e9ac9d30476781bd0fd161e59  build/sie_top/final.def
   release 1.1, commit 813b48d5b99d1a050881438af6cc9c1e9eaf8651
      76064bb8c2a050384b3f0a8ca2ca62e3deb4d89308dcda390a8ff8e3b3fa4e94  build/sie_lane/final.def
      686d1fdb2e17aa305825c3516010c6632c9d5a0a30ddc1e23d25b473e6b73cfa  build/sie_top/final.def
   release 1.2, commit 88aa1cff7b1535652aec3b10d0d5a3a96370a18c
      e69ab13339955936c2cd293b303451c983a2211964d02eb5ea58fa935472424a  build/sie_lane/final.def
      866a897d7691e88c65701fbe8d9cef941bfa42b4bb565feb00df7eea6bad59ce  build/sie_top/final.def
   release 1.3, commit d9f3c26c7e72d6332f454e24b15bb0a9bfdfb390
      e69ab13339955936c2cd293b303451c983a2211964d02eb5ea58fa935472424a  build/sie_lane/final.def
      866a897d7691e88c65701fbe8d9cef941bfa42b4bb565feb00df7eea6bad59ce  build/sie_top/final.def
      26b9425d465963a29caa64eddc3e22fb4c01b5c6bcac031237951b96d374464e  build/sie_top_eco1/final.def
   release 1.4, commit 42b14d2a172bf0576f46a6cc1099dd32e1e8daef
      d87fe3987306874bbf6c821e961c0e8182ef62b3b1453e94ff158b141faeda37  build/sie_lane/final.def
      554d85b6f5f77121decdafbced98a56b97e298302eabcfddf3b2b1d53e299698  build/sie_top/final.def
   release 1.5, commit d111e4deabfd400aa535c67a24b357f4d868ef45
      d87fe3987306874bbf6c821e961c0e8182ef62b3b1453e94ff158b141faeda37  build/sie_lane/final.def
      554d85b6f5f77121decdafbced98a56b97e298302eabcfddf3b2b1d53e299698  build/sie_top/final.def
      8eda41b6dc8af73a7fc8def407addc6528f87293f045377e1d4d2fba2dc68630  build/sie_top_eco2/final.def
   release 1.6, commit b61fa94481bfed426745e20f48ec77455e05e3e1
      f806325b327ba744424d2dd70cfef57b5a6bac3081249001e3a3a79381b6cc02  build/sie_lane/final.def
      d6fc9462f5827764055ba396502c8c551920198082ecba9e13cc64dcbcc664a7  build/sie_top/final.def
   release 1.7, commit b6b11dab93b8cd650ee90b7fee1bce47f9b31ec0
      f806325b327ba744424d2dd70cfef57b5a6bac3081249001e3a3a79381b6cc02  build/sie_lane/final.def
      1656381bbb53407a8b4cd976000acb690d96108fc289601537697f953f2bb250  build/sie_top/final.def
   release 1.8, commit 2efdecfa8d6e989592d90dfb0704ac793f8fdfb9
      f806325b327ba744424d2dd70cfef57b5a6bac3081249001e3a3a79381b6cc02  build/sie_lane/final.def
      1656381bbb53407a8b4cd976000acb690d96108fc289601537697f953f2bb250  build/sie_top/final.def
      46a0635d88c62b40447cfa6af9276d03bc55585f2c9449c924b53521aeceec84  build/sie_top_rect/final.def

Earlier builds from the same commits are recorded with later releases:
release 1.2's in ``runs/top_13_eco1.rst``, 1.3's in
``runs/release_1_4.rst``, 1.4's in ``runs/release_1_5.rst`` and 1.7's in
``runs/rect_01_derivative.rst``. Release 1.9's commit was built by its
release runs (section 4.10), with release 1.8's final DEF files.
``make signoff`` at an old commit was not
run again for this document; each release's own release runs (Table 2)
are the sign-off of its files.

4 Release notes
===============

Each subsection gives a release's content, its main figures from its
sign-off runs (setup slack at SS, hold slack at FF, power on the bench's
workload), and what its tree holds that main does not. The records of
Table 2 give every figure.

4.1 Release 1.0
---------------

The engine as first closed, with SIGNOFF PASS for ``sie_lane`` and
``sie_top`` at ``clk_core`` 1.0 ns. Setup +98.7 ps and +104.1 ps, hold
+12.8 ps and +7.9 ps, power 42.7 mW in a lane and 280.0 mW in the engine
(runs L10 and T12).

4.2 Release 1.1
---------------

Release 1.0's function, outlines, ports, benches and reference models, with
every memory clocked through a gate enabled by its access, every register
bank of eight bits or more with a load enable clocked through a gate of its
own (188 gates, 87% of the flops), and LVT cells with setup slack swapped to
RVT after routing. The lane draws 33.3 mW and the engine 219.0 mW, under the
goals of 38.0 and 250.0 mW; setup +62.4 ps and +57.7 ps, hold +11.0 ps and
+9.9 ps (runs L14 and T16). The release runs' own checks ended ``OWN CHECKS
OPEN: sie_lane_utilization``, as their record gives.

4.3 Release 1.2
---------------

Release 1.1's RTL, ports, constraints, clock gates and leakage stage in
outlines re-derived for area: a lane of 101.034 x 99.900 um and a top whose
west half shrank with it, the notch and the fetch pins kept relative to the
inside corner (Tuamotu-SIE specification, section 13.3). The lane draws
33.1 mW and the engine 217.9 mW; setup +61.5 ps and +43.5 ps, hold +13.5 ps
and +11.2 ps (runs L17 and T19).

4.4 Release 1.3
---------------

ECO 1, a functional change of the configuration map made on release 1.2's
routed top (``REVISION`` at 0x0A, error code 5 for writes to read-only
registers), with its own sign-off configuration ``sie_top_eco1``: 11 cells
added in fill and 33 nets routed again. The ECO's top: setup +44.5 ps, hold
+11.1 ps, 217.94 mW (run T23); the lane is release 1.2's (Tuamotu-SIE
specification, section 17).

4.5 Release 1.4, revision B
---------------------------

A full build of both levels with release 1.3's function in the RTL,
spare-cell clusters at each level (20 in each lane, 41 at the top), a
metal-programmable ``REVISION[7:0]`` of sixteen tie cells, a lane that
routes with no overflowed edge at six placement seeds, and every top bump
on a strap of its own rail. ``REVISION`` still reads 0x0000_0103, since
revision B changes no function. Setup +58.7 ps and +51.5 ps, hold +12.5 ps
and +10.7 ps, 217.2 mW in the engine (runs L22 and T27; Tuamotu-SIE
specification, section 18).

4.6 Release 1.5, ECO 2
----------------------

A metal-only change of revision B's routed top. Every error report carries
the epoch of its packet in bits 15:8, and ``REVISION`` reads 0x0000_0105.
19 spare gates of four clusters and two metal-ID ties were connected; no
cell was added, removed, moved or resized, and only M1 to M4 and V1 to V3
changed. The lane is revision B's. It is signed off by its own
configuration ``sie_top_eco2`` beside ``sie_lane`` and ``sie_top``: setup
+50.8 ps, hold +10.9 ps, 217.2 mW, 46 nets routed again (run T31;
Tuamotu-SIE specification, section 19).

4.7 Release 1.6, revision C
---------------------------

A full build of both levels closed with ``clk_core`` at 0.909 ns (1.1 GHz)
at SS, with release 1.5's function and ECO 2's change in the RTL
(``REVISION`` 0x0000_0105). The result stream has a two-entry register
slice, the lane's window select and waiting flag have register copies, and
the probe unit has no carry chain through all its bits; setup repair may
use SLVT on failing paths (0.2% of the lane's cells, 5.0% of the top's).
Setup +38.7 ps and +52.2 ps, hold +6.2 ps and +13.7 ps, 33.8 mW in a lane
and 221.4 mW in the engine (runs L29 and T38; Tuamotu-SIE specification,
section 20). A part closed at 1.1 GHz
also serves the 1.0 GHz grade, so no 1.0 GHz build is kept.

4.8 Release 1.7, revision D
---------------------------

The hub bitmap cache on sixteen ``fakeram_256x64`` banks after the second
memory release withdrew ``fakeram_256x128``, at the same 262,144 bits and
the same 6-cycle probe round trip, with ``clk_core`` at 0.909 ns. Function,
``REVISION`` (0x0000_0105), lane, benches and reference models are release
1.6's. Each slot's four banks stand in two columns facing its select
channel, and the grid over the banks is denser. Setup +53.8 ps and hold
+13.5 ps at the top, and the engine draws 239.9 mW with the banks' stated
4 mW each (run T41); the lane's layout and figures are L29's (Tuamotu-SIE
specification, section 21).

4.9 Release 1.8
---------------

The derivative ``sie_top_rect`` beside the L: a 214.236 x 360.240 um
rectangle with the fetch stream, clocks and scan on the west edge and the
results on the north edge, built by one flow from the L's netlist and lane,
with its own floorplan, pins, bumps (28 a rail), spares and hand-off views
under its own name. The L and the lane are release 1.7's layouts exactly
(final DEF files f806325b... and 1656381b...). The rectangle: setup
+55.0 ps, hold +13.0 ps, 239.44 mW (run R1; Tuamotu-SIE specification,
section 22).

4.10 Release 1.9
----------------

Release 1.9 adds this document and shortens the README to the design, one
picture, the targets table, what is closed and open, and how to build and
test; the release paragraphs, the full list of targets and the full text
of each open weakness moved here (sections 4 to 6). The integration notes,
the specification and the design review name each release by its commit.
The design, the flow, the constraints, the limits and every figure are
release 1.8's.

Its release runs L36 (lane), T45 (L) and R3 (rectangle) are one ``make
signoff SIGNOFF_ARGS=--release`` at 8 threads on a fresh clone of commit
4853b6102129d1a807b43a97159a395206f2ee06 with an empty build folder. It
rebuilt every level from the committed files and ended with status 0::

   SIGNOFF PASS sie_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sie_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS sie_top_rect: 31 passed; not applicable: frozen, antenna, rebuilt
   OWN CHECKS PASS
   OWN CHECKS PASS sie_top_rect
   PASS  manifest: 42 files match their size and checksum, commit 4853b6102129d1a807b43a97159a395206f2ee06, dirty: no
   PASS  names: 28 names of 3 levels and the kit, none defined by two
   PASS  planted fault: the names check fails on sie_top defined by both tops

The three reports hold ``"release": true``, and the record items passed 16
of 16, 18 of 18 and 18 of 18. The final DEF files have the SHA-256 of
L34, T43 and R1 (``f806325b...``, ``1656381b...``, ``46a0635d...``), and
the reports' figures equal theirs, as Table 5 gives.

.. list-table:: Table 5: release 1.9's release runs against release 1.8's runs
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure (report)
     - L36 / L34
     - T45 / T43
     - R3 / R1
   * - setup slack, SS
     - +38.7 ps
     - +53.8 ps
     - +55.0 ps
   * - hold slack, FF
     - +6.2 ps
     - +13.5 ps
     - +13.0 ps
   * - power, bench workload
     - 33.79 mW
     - 239.92 mW
     - 239.44 mW
   * - static IR drop, worst rail
     - 0.22%
     - 1.84%
     - 1.88%
   * - cell area
     - 2,111.2 um2
     - 3,059.3 um2
     - 2,974.1 um2

CI (``.ci/run`` on a clean clone with an empty home folder) passed on the
same commit. These runs are recorded in this section only: the table of
runs in ``runs/README.rst`` ends with release 1.8's runs, since release
1.9 changes no file under ``runs/``.

4.11 Release 1.10
-----------------

The shift-mode constraints of both levels leave ``scan_en`` free with the
scan ports' 3.0 ns outside budget, so that sign-off checks setup and hold
from it to the SE pin of every scan flop and clock gate at 10 ns; before,
they held it at 1 and no path from it was timed in any mode. At the tops
it has the budget on each clock, each load timed against its own clock.
The timing views of both levels are written without the layout's scan
setup cuts, so they carry setup arcs on ``scan_en`` and ``scan_in``. The
layouts, the final DEF files and the functional figures are release
1.9's. Runs L37, T46 and R4 (``make signoff --record`` on a fresh clone of
3de653d): SIGNOFF PASS at all three levels; shift-mode setup +5,525.1 ps in
the lane, +477.8 ps and +495.4 ps at the tops; the paths from ``scan_en``
have setup +5,509.7, +4,151.8 and +4,260.6 ps at SS and hold +38.0, +68.8
and +28.1 ps at FF in the flow's final reports (record
``runs/scan_01_shift_timing.rst``). Its release runs L38, T47 and R5, one
``make signoff SIGNOFF_ARGS=--release`` at 8 threads on a fresh clone of
the release commit 69cab3d1d20a0d4a772d698018247d89f1345562, gave SIGNOFF PASS at all
three levels with every record item within its bound, the same final DEF
files and the figures of L37, T46 and R4 (the record, section 6). CI
passed on the same commit.

4.12 Release 1.11
-----------------

Release 1.11 changes documents only. Tuamotu-SIE specification, section
11, gives the reset steps as the RTL takes them: a synchronizer counts up
to three periods of the clock that receives it, the reset domain sees
nothing of the other side until its own reset is released, and the tables
split what happens during the reset from what runs after the release.
``fetch_tready`` rises at most 6 ``clk_core`` + 9 ``clk_fab`` periods after
a core reset (18.0 ns at 1.000 ns, 17.5 ns at 0.909 ns), 4 + 14 after a
fabric reset (22.7, 22.3 ns) and 10 + 12 after the later release of both
(26.0, 25.1 ns); section 10.1 and the integration notes, section 4, say the
same, with the 16 ns minimum as 18 ``clk_core`` cycles at 0.909 ns and the
rule that either clock may stop outside reset. The interface states the
rules that a reader of the ports had to guess: the threshold's 32-bit
compare, reports decided before a stream FIFO clear, tasks cut while
waiting for a lane, when ``fetch_tready`` falls after a fabric reset, when
a task is checked, the lane's first cycle out of reset, its merge, probe
and over-length response times at either width, and its outputs after a
reset. Record ``runs/function_12_reset_steps.rst`` (run F12). The design,
the flow, the constraints, the limits and every figure are release 1.10's.

Its release runs L39 (lane), T48 (L) and R6 (rectangle) are one ``make
signoff SIGNOFF_ARGS=--release`` at 8 threads on a fresh clone of commit
15e12e3b8e4d73e21ae54b405e846db8008ac70e with an empty build folder. It rebuilt every
level from the committed files and ended with status 0::

   SIGNOFF PASS sie_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sie_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS sie_top_rect: 31 passed; not applicable: frozen, antenna, rebuilt
   OWN CHECKS PASS
   OWN CHECKS PASS sie_top_rect
   PASS  manifest: 42 files match their size and checksum, commit 15e12e3b8e4d73e21ae54b405e846db8008ac70e, dirty: no
   PASS  names: 28 names of 3 levels and the kit, none defined by two
   PASS  planted fault: the names check fails on sie_top defined by both tops

The three reports hold ``"release": true``, and the record items passed 16
of 16, 18 of 18 and 18 of 18. The final DEF files are release 1.10's
(``f806325b...``, ``1656381b...``, ``46a0635d...``), and setup, hold,
shift-mode setup, power, IR drop and cell area equal those of L37, T46 and
R4. CI (``.ci/run`` on a clean clone with an empty home folder) passed on
the same commit. These runs are recorded in this section; the table of
runs in ``runs/README.rst`` lists them.

4.13 Release 1.12
-----------------

Release 1.12 changes documents only. Tuamotu-SIE interface, section 7.1,
now says that on an idle lane a probe task's ``count_valid`` follows the
last answer within 4 cycles and the last request within n + 2 cycles, n
being the IDs of list b after it, whichever is later. It said 4 cycles
after the last answer alone, which fails when out-of-range IDs follow the
last request: they are handled one a cycle after it, and the task
finishes only when every ID is handled. The figure was counted from the
RTL (record ``runs/function_13_probe_completion.rst``, run F13). The same
record gives a probe of the probe unit's own test, whose check carries the
old rule and passes at its seed only; it is listed as W28 in section 6.
The design, the flow, the constraints, the limits, the tests and every
figure are release 1.11's.

Its release runs L40 (lane), T49 (L) and R7 (rectangle) are one ``make
signoff SIGNOFF_ARGS=--release`` at 8 threads on a fresh clone of commit
68b29ef1c1e05843c1ca146ba6ec91183f61bb20 with an empty build folder. It rebuilt every
level from the committed files and ended with status 0::

   SIGNOFF PASS sie_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sie_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS sie_top_rect: 31 passed; not applicable: frozen, antenna, rebuilt
   OWN CHECKS PASS
   OWN CHECKS PASS sie_top_rect
   PASS  manifest: 42 files match their size and checksum, commit 68b29ef1c1e05843c1ca146ba6ec91183f61bb20, dirty: no
   PASS  names: 28 names of 3 levels and the kit, none defined by two
   PASS  planted fault: the names check fails on sie_top defined by both tops

The three reports hold ``"release": true``, and the record items passed 16
of 16, 18 of 18 and 18 of 18. The final DEF files are release 1.11's (``f806325b...``, ``1656381b...``,
``46a0635d...``), and setup, hold, shift-mode setup, power, IR drop and
cell area equal those of L37, T46 and R4. CI (``.ci/run`` on a clean clone
with an empty home folder) passed on the same commit. These runs are
recorded in this section; the table of runs in ``runs/README.rst`` lists
them.

5 Build and test targets of the current release
===============================================

The project needs the installed ASAP7 platform
(``$FLOW_HOME/platforms/asap7``), the synthesis, layout, simulation and
equivalence tools named in ``tools/README.rst``, OpenROAD and KLayout for
pictures and streaming, Verilator, and the sign-off command ``signoff``,
whose verdict is the project's sign-off: only SIGNOFF PASS is signed off.
The targets below are those of the current tree; an older release's are in
its own README.

* ``make`` builds every result from the committed files: the run-time macro
  list, the lane and both tops to GDS with their spares, timing reports,
  floorplan checks, the lane's equivalence proof, the layout pictures and
  the hand-off folder in ``build/handoff/``.
* ``make signoff`` rebuilds every level and runs the sign-off command on the
  lane, the L and the rectangle, the project's own checks of both tops
  (``own-checks``, ``rect-own-checks``), the hand-off check with its names
  check, and the planted clash of names. ``SIGNOFF_ARGS=--record`` or
  ``--release`` is passed to every sign-off run.
* ``make handoff`` builds the hand-off folder, and ``make handoff-check``
  reads it afresh in a timing session (Tuamotu-SIE integration notes,
  section 1.1).
* ``make check`` is the test command that CI runs: function checks and
  mutants at both levels, the period check and its planted fault, the
  withdrawn-shape test, the probe round trip, the probe-unit bench and its
  planted fault, the lane task-rule bench, the top bench with lane
  monitors, the lane-rule and probe-answer checks on the RTL, the placed
  gates and floorplan checks of the lane and both tops with their planted
  floorplan, metal-ID, bank and macro, spare and timing-gate faults,
  equivalence, and the early sign-off of each placed level.
* ``make fault-bench FAULT=tests/faults/NAME.patch
  FAULT_BENCH=lane|top|xcheck FAULT_RUN=+test=...`` runs a bench on a copy
  of the RTL with a planted fault and passes only when the bench fails, and
  ``make own-gates-fault`` does the same for the clock gate check
  (``runs/function_04_faults.rst``). ``make own-reducer-gates-fault``,
  ``own-lane-rules-fault``, ``own-probe-answers-fault``,
  ``probe-unit-fault``, ``own-periods-fault``, ``top-floorplan-fault``,
  ``top-metal-id-fault``, ``top-macro-faults`` (and their ``rect-`` forms),
  ``handoff-names-fault``, ``own-spares-fault``, ``own-timing-gate-fault``
  and ``own-bump-sources-fault`` do the same for the reducer gate bench, the
  lane rules, the probe answers, the probe-unit bench, the period check, the
  floorplan checks, the hand-off names check, the spare checks, the timing
  gate and the bump source check. The top's sign-off configuration plants
  twelve RTL faults of its own.
* ``make top-ir-map``, after ``make signoff``, draws the worst drop over the
  hub quadrant from the top's sign-off run into
  ``doc/figures/sie_top_ir_northwest.png``; ``make rect-top-ir-map`` draws
  the rectangle's into ``doc/figures/sie_top_rect_ir.png``.
* The rectangle is built by the top's rules with ``TOP_LEVEL=sie_top_rect``:
  ``make rect-TARGET`` makes a named target such as ``rect-top``,
  ``rect-top-check``, ``rect-top-signoff``, ``rect-own-checks`` or
  ``rect-top-floorplan-fault``, and a file target takes ``make
  TOP_LEVEL=sie_top_rect FILE``. ``make top-grid-drop`` (or
  ``rect-top-grid-drop``) runs the drop analysis of the grid stage.
* ``make period-read READ_PERIOD_PS=909`` reads the routed levels and the
  flat design at a core period and writes the table of endpoints by path
  group to ``build/period_read_909/table.txt``; ``READ_SLACK_LIMIT=100``
  lists every endpoint under 100 ps instead of the failing ones.
* ``make lane-outline-trials`` places and globally routes the lane in each
  width of ``LANE_TRIAL_WIDTHS``, and ``make lane-seed-trials`` at other
  placement seeds, each in its own folder under ``build/trials``, and print
  their utilization and overflowed edges.

``build/`` is made by the build and is never committed.

6 Known weaknesses of the current release
=========================================

The weaknesses below stand open in release 1.12, whose layouts are
release 1.8's. Each was found by a run, a probe or by reasoning, and none is
closed by this document; the README lists each in one line under its
number. W1 to W5 are the rectangle's, from release 1.8 (record
``runs/rect_01_derivative.rst``); W6 to W8 were listed with release
1.7, W28 with release 1.12, and the rest stand from earlier releases.

W1
   The rectangle's grid-stage drop step stops on a rail over the share;
   that stop was seen once on a hand-made thinned grid, not in a kept
   target. Its figures rest on T41's power by part and spread the top's
   cells evenly.

W2
   The rectangle's report of routes across the bank block counts tracks
   before the supply straps take theirs; it is a reading, and the global
   route's own capacity check is what stops the flow.

W3
   The rectangle's floorplan faults edit the placed DEF at fixed
   coordinates; a moved floorplan makes the target stop with "changes
   nothing" rather than pass.

W4
   The rectangle's layout database keeps the module's name, ``sie_top``,
   and is not in the hand-off folder; its DEF stands for it.

W5
   The rectangle's closest top paths alone are +50.1 ps (crossbar request
   FIFO's gate enables), 0.1 ps above the 50 ps margin.

W6
   The two banks of each cache column stand two M4 tracks (96 nm) apart,
   not abutted as the plan set: abutted, sign-off's routing check failed
   on the wide-metal spacing between the banks' blockages and the wires
   on the upper banks' lowest pins (run T40). A column is 84.096 um and
   keeps 3.728 um above the FIFO row.

W7
   The layout's constraints give the result port 20 ps more than its 550
   ps budget, because the layout times SS and FF in one session, where
   the mean clock arrival falls on another register than in sign-off's
   one-corner sessions; one build read the port 8 ps worse alone than the
   flow did. Other port paths carry no such margin.

W8
   The grid over the banks was chosen with a scratch drop analysis of the
   layout tool's, not kept in the repository; only sign-off's drop
   figures are recorded as results.

W9
   The reset ports' maximum delay into their synchronizers is two core
   periods (1,818 ps), not the shorter period that the plan set for every
   crossing: the ports' arrival already holds their 500 ps budget after
   the mean clock arrival (about 380 ps), so one period left the first
   top at -90.7 ps with almost no wire. The Gray and handshake crossings
   take 909 ps (``doc/specification.rst``, section 20.1).

W10
   The layout's constraints of both levels take the setup check off
   ``scan_en`` and ``scan_in`` at the functional period. Sign-off's shift
   mode leaves ``scan_en`` free and times setup and hold from both ports
   to every scan flop and clock gate at 10 ns with 3.0 ns outside, at both
   levels and on both tops, and its functional mode holds ``scan_en`` at 0.
   That is the argument for the cut. No bench assertion checks that
   ``scan_en`` stays at 0 outside shift, which the tester must ensure.

W11
   The lane's port budgets follow the top's measured outside times, which
   moved by up to 315 ps between builds, because the top is repaired
   against the lanes' timing views. One build on the way measured the
   reset at 678.7 ps, above its 660 ps budget; the release build's
   figures are within every budget, and flat timing checks the whole path
   (``runs/speed_02_revision_c.rst``, section 4).

W12
   The lane's hold at FF is +6.2 ps in shift mode and +6.1 ps after
   detailed routing in the flow's own read; flat timing reads +13.9 ps.

W13
   The lane's seed trials were taken to the global route only; detailed
   routing ran at the release seed alone.

W14
   The lane's ECO stage makes no change in the release build. Its SLVT
   swaps and repair round were seen on earlier builds only.

W15
   One mutant survives the sign-off bench at the top: the reducer's epoch
   1 total gate held open (``carry`` stuck at 1), which only loads the
   total with its own value and so changes no output (run F4). The own
   bench ``tests/reducer_gates_tb.sv`` catches it (``make own-reducer-
   gates-fault``, run F5). Two more survive at times in the sign-off
   command's draw: a copy of the window select with the other reset
   value, which the own lane-rule check catches (run F9), and a high bit
   of the probe unit's range compare, which ``make probe-unit`` catches
   (``make probe-unit-fault`` plants it).

W16
   The memory savings and every power and IR figure rest on the kit's
   typical-only memory views, which charge the clock pin on every edge
   that reaches it.

W17
   Hold repair in the lane may use the kit's delay cells, which the cell
   list bars elsewhere for their weak drive; sign-off's electrical checks
   pass with them.

W18
   Crosstalk is not analysed, by the layout's timing or by the sign-off
   command.

W19
   DRC of each level was run on the sampled windows that the sign-off
   command draws, not on the whole die.

W20
   The sign-off bench may not reach inside the design, so it measures the
   probe round trip from the engine's ports. Monitors bound to the lanes'
   pins give the same figure in the simulator's own runs on the RTL and
   both netlists (``make own-lane-monitors``).

W21
   No stream traffic is defined while ``test_mode`` is 1. A core reset
   alone in test mode can drop a fetch beat, so the tester resets both
   domains together.

W22
   The kit gives one set of extraction rules, so the hand-off folder's
   slow and fast SPEF files hold the same parasitics.

W23
   The lane's rule of one waiting task is checked at its pins by a bound
   checker, not in its RTL (run F2).

W24
   The project's own equivalence run covers the lane; the top's
   equivalence rests on the sign-off command's ``equiv`` check.

W25
   The reference model accepts one packet's messages in any order, so
   code 5 before code 3 is checked only in the bench's directed sections.

W26
   The spare clusters are not reached by scan or by any test; only their
   ties, places and open outputs are checked, and no ECO has used
   revision D's.

W27
   The top bench's cycle count at 0.909 ns (4,019) is not comparable with
   1.0 ns (3,611): its random draws follow the port timing, so the
   workload differs (run F10).

W28
   The probe unit's own test (``make probe-unit``) checks that its result
   comes at most 5 edges after the last answer, which fails on the
   unchanged RTL when more than 4 out-of-range IDs follow the last request.
   It passes at its fixed seed 1 because no task there has more than 4;
   at seeds 2 to 13, 11 of 12 runs failed on that check alone (run F13).
