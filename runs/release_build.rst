Clean-checkout build for release
================================

The release's rebuild: a fresh clone of the repository in its own folder (``/work/release``, its
``build`` a link to an empty folder under ``/var/cache``), built with the Makefile's own targets
and nothing copied in from other builds. It is built stage by stage across sessions, each stage a
make target at a pinned thread count, and a stage that was stopped starts again from its input.
The clone was pulled forward between stages; make then rebuilt only what changed (content stamps),
and the partition's flow did not change between 591d4ed and the commits it was pulled to.

Partition (release-face)
------------------------

=========================== ============ ======= =============================================
stage                       commit       threads wall time
=========================== ============ ======= =============================================
synthesis to clock tree     591d4ed      2       7 minutes (14:58 to 15:05)
global route                591d4ed      2       12 minutes
detailed route              591d4ed      4       2 h 48 min (15:17 to 18:05); a first start
                                                 on 2 threads was stopped
ECO (two rounds), fill, GDS aa18891      8       49 minutes (18:53 to 19:42); the first try at
                                                 4 threads was stopped with its session
views (LEF, Liberty, SPEF)  aa18891      8       2 minutes
=========================== ============ ======= =============================================

(``make THREADS=N face-handoff``; times from the build's file dates.) The ECO ended as face-9b's
did::

    ECO setup 150.6 ps, hold -2.6 ps, 0 slew and 0 capacitance violations
    ECO round 2
    ECO 451 nets to route again
    ECO setup 150.7 ps, hold 8.1 ps, 0 slew and 0 capacitance violations

The rebuild equals face-9b and its models bit for bit: the synthesized netlist, the final DEF, the
LEF and each corner's Liberty have the same MD5 sums as ``build/face9`` and ``build/face9m``
(``md5sum`` on both folders), although face-9b's stages ran on other thread counts.
