Clean make signoff (2026-12-21)
===============================

``make -j3 signoff`` from an empty build folder, in a fresh checkout of
the commit named below, with the build folder a link to an empty folder
under /var/cache. The target builds both levels to GDS and views, runs
the sign-off command on both levels with ``--record``, and runs every
project script (flow/signoff.mk).

First attempt: the top built against the placed lane
----------------------------------------------------

Commit 62fbea8, started 11:03 UTC. The top's flow reached global route
after 17 minutes, long before the lane could have been routed::

    grt: top clk_sym registers 520.5 to 627.3 ps
    grt: lane pins 345.0 to 358.4 ps, block skew 118.7 ps

against 513.7 to 590.8 ps and 93.0 ps for the same top stages built
against the final lane (runs/top_spine_build.rst). top.mk took the lanes'
views from whichever lane database existed when make started, the final
one or else the placed one, and in an empty build folder that was the
placed lane, with estimated wires and a shorter clock latency. The run
was stopped. Since commit 8ebf32a the views come from the final lane
unless ``LANE_VIEW_STAGE=place`` is given, as CI does for the top's
early check, and the top's synthesis waits for the routed lane.

Second attempt: cut by the machine's restart
--------------------------------------------

Commit 8ebf32a, started 11:21 UTC. The machine was replaced during the
lane's flow, and its build folder went with it. No stage of this attempt
left a result.

Third attempt
-------------

Commit 555638c (the flow of 8ebf32a; the commit between adds a run record
only), started 2026-12-21 11:36 UTC on a new machine, in an empty build
folder.
