Clock trunks routed first, trial
================================

Run 22 is a trial of the detailed-route stage on run 20's global route,
outside make, with the script kept out of the repository. It was meant to
remove the short M5 jogs that the router leaves in the middle of clock
trunks. It lowered them from 43 to 33 segments and was not adopted.

Cause
-----

The trunk guides are on M6 and M7 only, apart from a stack at each pin, and
still the router changes M6 tracks by short jogs on M5. Read on run 20's
final database, a typical one lies in the middle of a trunk::

    STRAY clknet_0_u_back.tunnel_gated_clk M5 (175.680 96.644) (175.704 96.860)
       own wire M6 (172.928 96.640) (175.708 96.672)
       own wire M6 (175.676 96.832) (180.892 96.864)

The wire leaves one M6 track, drops to M5 for 0.2 um and goes on three
tracks higher. Most such jogs lie along the row through the core centre,
where the root gates and the first buffers of every section sit.

Trial
-----

The trunks (209 nets) were routed first and alone, with the guides of all
other nets set aside and temporary obstructions on M3 to M5 under the
trunk guides. The obstructions left 2 um around every trunk pin, the reach
that the rule check gives pin access. The obstructions were then removed,
the other guides put back, and the rest routed.

- With holes only around a net's own pins, the trunk route stopped near
  130 markers, because one trunk's obstructions covered another trunk's
  pins. With holes around every trunk pin it ended at 0 markers after
  three iterations (292, 1, 0).
- The rule check on the trunks alone read 33 segments below M6 away from
  pins, against 43 in run 20's full route. The jogs at the core centre
  remain, because the holes around the many trunk pins there leave M5 open.
- Routing the other nets in the same session as the trunks gave 166,106
  markers after the first iteration, against 28,124 in run 20's route. In
  a new session on the saved database the first iteration stood at 10,910
  markers at 70%, against 10,665 at the same point of run 20's route, and
  the trial was stopped there. As in the ECO (run 21), the router carries state from one run to
  the next within a session.

Not adopted, because the gain is small and the route stage would need a
second session. The trunk-layer rule stays open (``signoff/pending``).
