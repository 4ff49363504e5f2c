CI on the release commit
========================

``.ci/run`` ran in a fresh clone of commit 6fd0c6d with an empty HOME and
``CI=true``, while the release run used eight of the machine's cores. All
ten steps passed in 11 minutes 23 seconds::

    ci: 10 passed, 0 failed

The first try, on 7a5299e, failed the ``function`` step alone: the locked
limits had gained the die area as a goal, and the partial sign-off run of
that step, made before placement and without the placement check, had no
die area to judge::

    ERROR goals        1 of 2 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; it has bench_max_update_cycles, ...

The step now follows placement and adds the placement check on the placed
DEF (``-D def_file=layout/6_detail_place.def``), and passes with the
figures ``bench_update_cycles=32587 die_area_um2=31164``. The other nine
steps passed in both tries.
