Release 1.0 digests
===================

ECO 1 starts from release 1.0's routed and recovered database, and its
frozen-design check and except list name cells by the names that this
database gives them. The start must therefore be byte for byte the
released one. We rebuilt release 1.0 from a clean clone of commit 6fd0c6d,
with its build folder linked to an empty folder under /var/cache, by
``make final`` (synthesis, every layout stage once, the GDS merge). It
took about eight minutes on this machine. The digests of the two final
files are::

    23ab7370280d96e1434895fc83e2f112abba77ba1af5871b108a2f7c08b7cbe0  build/final/babbitt_dpd.def
    79e344481778bc21c20520a46fc1fd60c315e69984dbbdca043da1314ae55617  build/final/babbitt_dpd.gds

They equal the digests given for a clean rebuild of cd3d2db, whose design
sources equal 6fd0c6d's, so two rebuilds at two commits gave the same
files. The versions, as each tool prints them:

=============== ==================================================
Step            Version
=============== ==================================================
synthesis       0.19.0 source=058d8684d804 build=rules
router          0.25.0 source=a6fef608b6be
simulator       2026-12-14 3b6340a265dc
equivalence     0.14.0 source=38f893b5e77d checker=44eafcd0906e
GDS merge       KLayout 0.30.8
=============== ==================================================

``eco/release_1_0.sha256`` holds the two digests, and the ECO stage stops
before it reads the database when the rebuilt files differ from them.
The tools' names stand in the tools notes.

The check is seen to stop on a changed start. ``make
eco-start-check-fails`` copies the final GDS and a copy of the final DEF
with its first placed component moved one database unit east, and passes
only if the check fails on them::

    moved FILLER_0_10 one unit east
    final/babbitt_dpd.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    eco: the start in build/eco1/start_fails is not release 1.0's final DEF and GDS

The same command heads the plan and the edit stage, so neither runs on
such a start. ``make final`` in a second build folder, during the ECO's
work and with release 1.0's sources and scripts unchanged, rebuilt every
stage (the stage digests name their paths, so none carried over) and again
gave both digests.
