R14 top grid and release run
============================

Cause
-----

In R13 the top's drop was 2.110% on VDD and 2.239% on VSS against its
1.9% share. The sign-off's current file (``ir/VDD.current.csv`` of R13)
shows where each partition's current enters the top's grid: in
``g_bp[4].u_bp``, 113 mA of the partition's 121 mA enter the M6 supply
pins at nodes between x = 97.3 and 101.4 um, on the partition's
north-south centre line at x = 101.5 um. The sign-off thus takes a
hardened block's current in near the middles of its pin shapes, and the
partition's pins are M6 straps that run its whole width. The worst nodes are
on those centre lines: ``g_bp[0]`` and ``g_bp[4]`` on VDD (14.7 and
14.8 mV) and ``g_bp[3]`` and ``g_bp[7]`` on VSS (15.7 mV), whose centre
lines stand 22.6 um from the nearest bump column of the rail. The
centre lines of ``g_bp[1]`` and ``g_bp[5]``, 9.2 um from a column with a
bump of the rail beside the partition's middle, read 6.7 and 7.6 mV on
VDD. The drop therefore depends on how M8 and M9 carry each centre
line's current to the bumps of its rail, and M9 had 16% of the layer a
rail, two 2 um straps every 25 um, against M8's 33%.

Fix
---

M9 now carries straps of both rails in turn over the whole die, 2 um
wide and 3.125 um apart (commit 6a9cee7), 32% of the layer a rail. The
pitch of 6.25 um divides the bump pitch, so every pad covers three
straps of its rail, each with a supply pin and eleven sign-off sources.
The grid generator dropped every strap of a second M9 stripe placed
1.125 um from the first's, so both rails are one stripe. The top routes
no signal above M7, so placement, routing and timing do not change;
only the ECO's hold cells follow the new parasitics of the supply.

Trials
------

Both trials started from the R13 build and ran the top's sign-off with
``--only power,ir`` (and the partition's whole sign-off for R14b).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Top VDD
     - Top VSS
     - Partition VDD, VSS
     - Outcome
   * - R13
     - 
     - 2.110%
     - 2.239%
     - 0.494%, 0.391%
     - 
   * - R14a
     - M9 over the whole die (commit 6a9cee7) on R13's partition
     - 1.7304%
     - 1.8479%
     - 0.494%, 0.391% (R13)
     - adopted
   * - R14b
     - R14a, and the partition's M6 straps at a 2.7 um pitch in place of 5.4 um
     - 1.4506%
     - 1.4973%
     - 0.40%, 0.35%
     - not adopted

R14b halved the current that each pin middle takes in the sign-off's
model, took 0.28 and 0.35 points off the top's drop and gave the
partition 0.1 points more margin; the unit would read 2.31% on both
rails at 1.25 times the virus power. Its partition
passed 28 checks and failed only the record, on wire length (264,780 um
against 256,020, 3.4% more, since the straps take M6 tracks); setup was
+44.8 ps and hold +4.6 ps at SS. Its top showed a flow fault: the ECO
put a hold cell at the output port ``core_ready``, and the final netlist
gave that cell's input and output the port's name. Equivalence failed on
``core_ready``, the gate simulation refused the loop, and the power
check's virus run failed with ``core_ready still low after 2000
cycles``. The ECO now moves the port's driver to the new net and leaves
the port on its own (commit 360aef2). R14b's top then passed
equivalence, the gate simulation, power and ir. R14a's top, rebuilt with the
mended ECO, gave a DEF equal to the one before, since it puts no cell at
a port. R14b would need a new record and a second release run, and was
not adopted.

Release run R14
---------------

``make signoff SIGNOFF_FLAGS="--record --release"`` ran in a fresh clone
of commit 1130bcc beside the checkout, with an empty build folder, from
03:30 on 8 threads. It built both levels from the RTL to GDS, their
pictures and views in 27 minutes, and its DEF files equal R14a's top and
R13's partition. Both sign-off runs stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks then ran with ``make -k`` as the target does; all passed
but the two that read the sign-off's IR data, which found none. Each
level's sign-off was then run with ``--release`` alone on the same build,
the partition from 03:46 to 03:59 and the top from 03:59 to 05:04, with
the lock check comparing the locked originals, and ``make -k
check-ir-map check-top-ir`` ran again once the top's IR data was there.
The Makefile's note on release flags was corrected afterwards (11dc9a3).

Sign-off
~~~~~~~~

::

    SIGNOFF PASS exb_bankport: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed, 760 s
    PASS  record       17 of 17 items passed, 0 s

    SIGNOFF PASS exb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  slack        63 of 63 items passed, 517 s
    PASS  power        4 of 4 items passed, 1069 s
    PASS  lvs          7 of 7 items passed, 1320 s
    PASS  ir           2 of 2 items passed, 2531 s
            drop/VDD 1.7304 % (at most 1.9), 12.1 mV at g_bp[4].u_bp (124.974, 89.432)
            drop/VSS 1.8479 % (at most 1.9), 12.9 mV at g_bp[3].u_bp (629.724, 264.285)
    PASS  drc          3 of 3 items passed, 3887 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The record check compared R14's figures with ``runs/signoff.csv``,
which then held R13's, since a release cannot record: the top's setup
slack is 11.683 ps against 11.93 recorded, its hold slack 7.962 against
7.953, its power 729.49 mW against 729.52, and the partition's figures
are equal. Each level's sign-off then ran once more on the same build,
without ``--release`` and with ``--record`` (05:17 to 06:43)::

    SIGNOFF PASS exb_bankport: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS exb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and wrote R14's figures into ``runs/signoff.csv``; only the top's setup
and hold slack and power changed there.

Own checks
~~~~~~~~~~

::

    ir exb_bankport: PASS, worst drop 0.494% of the supply against 0.5%
    ir exb_top: PASS, worst drop 1.848% of the supply against 1.9%
    ir exb_top: PASS, worst drop 1.098% of the supply against 1.9%          (make check-top-ir)
    vt: PASS, every level and the unit at or under 28% SLVT                  (2.03% of the unit)
    flat timing SS: setup WNS 7.4 ps (TNS 0.0), hold WNS 15.4 ps (TNS 0.0)
    flat timing SS: mean clock arrival 513.1 ps at the top's registers, 509.8 ps at the partitions', 3.4 ps apart
    flat timing FF: setup WNS 133.9 ps (TNS 0.0), hold WNS 6.3 ps (TNS 0.0)
    flat timing FF: mean clock arrival 323.5 ps at the top's registers, 320.5 ps at the partitions', 3.0 ps apart
    scan: PASS, 36 chains of 179 to 1794 flops, every one of the 60965 scan flops shifted
    fourstate: PASS, 208916 samples over 3020 core cycles from the release of the resets, none unknown   (RTL and netlists)
    views-check: func SS worst setup +19.7 ps, worst hold +28.2 ps; func FF worst setup +136.5 ps, worst hold +1.2 ps (all six sessions passed)

The flat run's clock arrival spread is 36.2 ps at SS and 25.8 ps at FF.
The own drop check still reads far below the sign-off, 1.098%, because
it gives M8 and M9 the extraction rules' resistance (R12's record).

Before and after
~~~~~~~~~~~~~~~~

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - R13
     - R14
   * - Drop, top, VDD and VSS
     - 2.110% and 2.239%
     - 1.730% and 1.848%
   * - Drop, partition, VDD and VSS
     - 0.494% and 0.391%
     - 0.494% and 0.391%
   * - Drop, unit at 1.25 times the virus power, VDD and VSS
     - 3.26% and 3.29%
     - 2.78% and 2.80%
   * - Setup at SS, partition, top, flat
     - +45.4, +11.9, +6.3 ps
     - +45.4, +11.7, +7.4 ps
   * - Hold at SS, partition, top, flat
     - +5.2, +24.0, +15.4 ps
     - +5.2, +24.0, +15.4 ps
   * - Hold at FF, partition, top, flat
     - +3.4, +8.0, +6.3 ps
     - +3.4, +8.0, +6.3 ps
   * - Placed cells, unit
     - 220,722
     - 220,722
   * - Virus power, top with the partitions at 85 mW
     - 729.52 mW
     - 729.49 mW

The picture files in ``runs/`` and the maps ``runs/ir/top_r14_signoff_*``
and ``runs/ir/bankport_r14_signoff_*`` are R14's. The maps of R12 on the
R10 layout and of R13 were drawn again from those runs' sign-off data so
that each title names its run. The partition's R06 maps before its fixes
(``bankport_signoff_*``) were drawn before the map script printed the
run, and R06's data is no longer at hand.

CI (``make ci``) passed in a fresh clone of commit 11dc9a3 with an empty
HOME (``ci: 5 passed, 0 failed``, 32 minutes while the top's sign-off ran).

Not checked in this run: the TT corner in flat timing, the trial R14b in
a whole run of the top, and ``make signoff`` with its default flags at
1130bcc as one command; its steps were run on the same build as above.
