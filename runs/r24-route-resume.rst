r24: detailed routing on a routed database (trial)
==================================================

Run r18 stopped the detailed router after its first pass with 37,256
violations (33,567 in its report). The trial asked whether a second
``detailed_route`` on r18's saved ``5_route.odb`` takes up those wires and
only repairs their violations, so that routing could be spread over
several runs.

It does not. At eight threads the router computed pin access again
(about 16 minutes), assigned tracks to every guide as in a fresh run, and
began its first pass with no violations counted::

   [INFO DRT-0184] Done with 570343 vertical wires in 10 frboxes and 403024 horizontal wires in 7 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:04:28, memory = 17355.47 (MB).

The same track count and the same memory growth as r18's first pass show
a full reroute. The trial was stopped there. The installed router has no
option to resume from a routed database, so routing to the end must happen
in one run, and each stage before it must leave time for that.
