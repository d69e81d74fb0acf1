Run r21: ECO sessions keep the route lock to their end
======================================================

Run r20 (release 1.2) reached 47,854 of the machine's 48,327 MB in use: the
final ECO's patch route ran while the ECO'd base's session, which had routed
its first patch and released the route lock, held 17,548 MB waiting for the
lock for its second. OpenROAD keeps the router's memory after a route, so a
session that has routed is as heavy as a route for the rest of its life.

Change
------

``flow/gerenuk_pps/eco.tcl`` (the base's and the final's timing ECO) and
``flow/gerenuk_pps/base_eco.tcl`` (the functional ECO) no longer close the
route lock after routing; the lock's ``flock`` process ends, and the lock is
released, when the session ends. The functional ECO takes the lock before its
first patch route and keeps it through the hold buffers, the second patch
route, the SLVT swaps and the extraction. No other line changed, so the
databases are the same; only the order in which the routes take the lock can
differ.

Run
---

Run r21 is the build phase of ``make signoff`` (``make -k -j2
build-base_eco build-final``) of the change on a copy of run r20's build
folder, so that every stage up to the detailed routes was kept by its
unchanged inputs and the three ECO stages and the three final stages ran
again. The memory in use was sampled every 5 s by ``scripts/memory_log``.

* The builds ended with exit status 0 after 4,822 s. The final ECO took the
  lock first (stage 1,875 s, 29.3 GB); the ECO'd base waited for it at
  3.2 GB, then routed both patches under one hold of the lock (stage
  3,693 s, 28.5 GB).
* The memory in use peaked at 34,129 MB (33.3 GB) at 21:27:40, the final
  ECO's patch route beside the ECO'd base's waiting session, against
  47,854 MB in run r20.
* Every database equals run r20's: ``5_2_eco.odb``, ``6_final.def`` and
  ``6_final.v`` of the base, the ECO'd base and the final are byte for byte
  the same; ``6_final.spef`` differs only in its ``*DATE`` line, and
  ``6_final.gds`` only in the dates of its library and structure records.

What was not run
----------------

The change has not run in a whole ``make signoff`` from an empty build
folder, and the sign-off command was not run on run r21's databases, since
they equal run r20's. The order in which run r20 met the peak (the ECO'd base
routing first) did not recur here; with the change, a session that has
routed keeps the lock, so that order can no longer put two routed sessions
side by side.
