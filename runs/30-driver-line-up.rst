Driver in the line-up, a trial to the detailed route
====================================================

Run 30 is a trial of one more tree-stage rule, taken from run 27's
placement (byte for byte run 29's) through the tree stage, global route and
detailed route with ``make route`` at 6 threads in a clone of commit
bbc6dc2. It was not taken further, and the change was taken out
again (07adcee).

Most of the longer trunk links below M6 that run 29 left at the detailed
route joined a branch buffer's output pin to one of its own leaf buffers 2
to 4 um away in another row. Commit bbc6dc2 therefore grouped every pin of
a trunk net that sits on a buffer, the driver's output included, and only
pairs 2 to 5 um apart, since closer pins need no move.

On the tree stage's database this left 50 pairs of such pins 2 to 5 um
apart in different rows, against 180 in run 29's global route, with 19 of
101 groups not side by side. Global route ended without overflow at WNS
0.0 ps and hold +5.1 ps, and the detailed route at 0 violations after 68.6
minutes (beside run 29's ECO stages).

The rule report's list of trunk segments below M6 on ``6_route.odb``:

.. list-table::
   :header-rows: 1

   * - segments
     - run 29
     - run 30
   * - links of 1 to 4 um
     - 10
     - 7
   * - jogs under 0.9 um
     - 9
     - 14
   * - all
     - 19
     - 21

Four of run 30's segments (8.96 um) belong to one walker trunk net, which
runs on M5 at x = 41.0 um from y = 61.0 to 70.4 um. Ten of the jogs are
0.128 um steps to M5 between two M6 tracks on either side of a reserved
track, the kind run 29 also left. The trial gave no fewer segments, so the
flow stays with run 29's tree stage.
