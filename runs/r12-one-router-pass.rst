r12: detailed routing of trial r11b, stopped in the second pass
================================================================

Run r12 routes the global routes of trial r11b (``5_1_grt.odb``, repair
stage of commit ``92d2e0e``) in detail at eight threads, with nothing else
on the machine for most of the run. It was meant as one router pass, so that
fill, the GDS and a whole sign-off run could follow on a routed design,
however dirty. The make variable then named ``ROUTE_ITERATIONS`` was passed
as ``-droute_end_iter 1``, and the router counts its passes from 0 and ends
after the one named, so it started a second pass::

   detailed route: at most 1 passes
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0195] Start 1st optimization iteration.

Commit ``706af81`` replaces it with ``ROUTE_PASSES``, a count of passes
from one, which the router gets less one.

Pin access took 12.6 minutes and the first pass 2 hours 1 minute, about
15 minutes less than in r11 on nearly the same database. The count of
violations and their layers are close to r11's::

   [INFO DRT-0199]   Number of violations = 40840.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0      0    478      0    420      0     31      0      4
   EOL                  0      0   1671      0    523      0    249      0     32      0      1      0
   Metal Spacing      134      0    917      0   2548      0    745      0    231      0      4      0
   Recheck             28      0   7574      0   5376      0   1242      0    189      0     18      0
   Short                0      2   3476    116    943     20    620     53    273     10     51      1
   eolKeepOut           0      0   9924      0   1713      0   1067      0    144      0     12      0
   [INFO DRT-0267] cpu time = 15:18:53, elapsed time = 02:00:57, memory = 39926.89 (MB), peak = 41340.46 (MB)
   Total wire length = 889445 um.
   Total number of vias = 1421340.

The pass spends its time unevenly. The first tenth of the regions took
4 minutes and the slowest tenth 25, and memory rose with the routed share,
from 14 GB at a tenth to 40 GB at the end::

   Completing 10% with 0 violations.
   elapsed time = 00:04:15, memory = 13995.85 (MB).
   Completing 70% with 16186 violations.
   elapsed time = 01:14:03, memory = 34763.74 (MB).

The second pass reached its first tenth in 5.5 minutes. The run was
stopped there, and its database was not kept, because run r13 had by then
given a better global-route database (hold -31.5 ps against -100.2 ps, and
5,210 fewer instances added by hold repair). Routing r13 in one pass was
expected to end about 20 minutes after this second pass, had it taken as
long as the first.

No GDS and no sign-off figure come from this run.
