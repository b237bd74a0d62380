Runs
====

Each row is one run of the flow at full size. Slack is at the slow corner (SS, 0.63 V, 100 C)
for setup and at the fast corner (FF) for hold. Up to placement the clocks are ideal and the
wires estimated; from the clock tree on the clocks are propagated, and after detailed routing
the wires are extracted. SRAM timing rests on the typical-only SRAM views, derated by 10%, and
is an estimate. Overflow is that of the global route over the die, and in the crossbar region
(the band between the symbol rows, from the first symbol bank pair to the east edge). Bank to
engine and engine to bank give the worst setup slack of those register groups.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Engines
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow, die and crossbar
     - Router violations
     - Cell area (um2)
     - Bank to engine (ps)
     - Engine to bank (ps)
   * - 01
     - 61c12be
     - 4
     - detailed placement
     - -384.2
     - -35.7
     - not run
     - not run
     - n/a
     - 16,720
     - +360.7
     - +400.4
   * - 02
     - 03c1577, 49ab5a8, 925b020
     - 2 and 4
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - n/a
     - see record
     - not run
     - not run
   * - 03
     - 49ab5a8
     - 4
     - fill, GDS
     - +1.1
     - 0
     - +6.4
     - 0, 0
     - 0
     - not reported
     - +256.7
     - +222.2
   * - 04
     - 49ab5a8
     - 4 and 2
     - fill or ECO
     - see record
     - see record
     - see record
     - 0, 0
     - 0
     - see record
     - see record
     - see record
   * - 05
     - 925b020
     - 2
     - ECO, GDS
     - +22.9
     - 0
     - +6.2
     - 0, 0
     - 0
     - 13,707
     - +325.5
     - +226.4

   * - 06
     - ab209d5
     - 2
     - ECO, GDS
     - +17.1
     - 0
     - +9.0
     - 0, 0
     - 0
     - 13,919
     - +286.7
     - +227.0

   * - 07
     - ab209d5
     - 2
     - ECO, GDS
     - +17.9
     - 0
     - +8.5
     - 0, 0
     - 0
     - 13,755
     - +337.4
     - +231.2
   * - 09
     - ab209d5
     - 2
     - ECO and GDS
     - +12.5
     - 0.0
     - +8.5
     - 0, 0
     - 0
     - 13,862
     - +298.4
     - +215.3
   * - 10
     - ab209d5
     - 2
     - ECO and GDS
     - +4.7
     - 0.0
     - +9.2
     - 0, 0
     - 0
     - 13,835
     - +315.9
     - +217.6
   * - 10, again
     - ab209d5
     - 2
     - fill and ECO again on run 10's route, timed as sign-off does
     - +10.1
     - 0.0
     - +9.2
     - 0, 0
     - 0
     - 13,836
     - +338.4
     - +252.6
   * - 11
     - ab209d5
     - 2
     - ECO and GDS
     - +8.1
     - 0.0
     - +9.9
     - 0, 0
     - 0
     - not kept
     - not kept
     - not kept
   * - 12
     - ab209d5
     - 2
     - ECO and GDS
     - +17.1
     - 0.0
     - +9.4
     - 0, 0
     - 0
     - 13,790
     - +339.5
     - +219.2
   * - 13
     - ab209d5
     - 2
     - ECO and GDS, timed as sign-off does
     - +16.8
     - 0.0
     - +9.2
     - 0, 0
     - 0
     - 13,795
     - +339.0
     - +241.2
   * - 14
     - ab209d5
     - 2
     - clean ``make signoff``, SIGNOFF FAIL on drc
     - +16.8
     - 0.0
     - +9.2
     - 0, 0
     - 0
     - 13,795
     - +339.0
     - +241.2
   * - 15
     - ab209d5
     - 2
     - clean ``make signoff``, SIGNOFF PASS
     - +15.2
     - 0.0
     - +9.2
     - 0, 0
     - 0
     - 13,795
     - +338.8
     - +241.1
   * - 16a
     - ab209d5
     - 2
     - ECO stage, trunk buffer every 100 um
     - +16.4
     - 0.0
     - +8.9
     - 0, 0
     - not read
     - 13,767
     - +352.8
     - +235.1
   * - 16b
     - ab209d5
     - 2
     - ECO stage, trunk rule 0.32 um wide
     - +16.8
     - 0.0
     - +9.1
     - 0, 0
     - 0
     - 13,874
     - +339.2
     - +242.4
   * - 16c
     - ab209d5
     - 2
     - ECO stage, BUFx24 trunk buffers
     - +4.8
     - 0.0
     - +9.5
     - 0, 0
     - 0
     - 13,820
     - +347.7
     - +257.5
   * - 16d
     - ab209d5
     - 2
     - ECO stage, trunk rule 0.08 um wide
     - +22.1
     - 0.0
     - +9.3
     - 0, 0
     - 0
     - 13,785
     - +342.1
     - +239.4
   * - 17
     - ab209d5
     - 2
     - clean ``make signoff``, SIGNOFF PASS
     - +22.1
     - 0.0
     - +9.3
     - 0, 0
     - 0
     - 13,785
     - +342.1
     - +239.4
   * - 18
     - ab209d5 with the 1.1 patch
     - 2
     - release 1.1's ECO trials, repair stage
     - +20.6
     - 0.0
     - +8.0
     - not measured
     - 0
     - 13,860
     - +340.0
     - +239.4
   * - 19 (1.0)
     - ab209d5
     - 2
     - clean ``make signoff``, SIGNOFF PASS
     - +22.1
     - 0.0
     - +9.3
     - 0, 0
     - 0
     - 13,785
     - +342.1
     - +239.4
   * - 19 (1.1)
     - ab209d5 with the 1.1 patch
     - 2
     - ECO on 19 (1.0), SIGNOFF PASS
     - +20.6
     - 0.0
     - +8.0
     - 0, 0
     - 0
     - 13,860
     - +340.0
     - +239.4
   * - 20 (1.0)
     - ab209d5
     - 2
     - one clean ``make signoff`` of c9848f2, SIGNOFF PASS
     - +22.1
     - 0.0
     - +9.3
     - 0, 0
     - 0
     - 13,785
     - +342.1
     - +239.4
   * - 20 (1.1)
     - ab209d5 with the 1.1 patch
     - 2
     - ECO on 20 (1.0) in the same invocation, SIGNOFF PASS
     - +20.6
     - 0.0
     - +8.0
     - 0, 0
     - 0
     - 13,860
     - +340.0
     - +239.4
   * - 21
     - d32f7ce (1.1 folded)
     - 2
     - one clean ``make signoff`` of 31263ea with ``--record``, SIGNOFF PASS
     - +19.7
     - 0.0
     - +8.9
     - 0, 0
     - 0
     - 13,911
     - +302.0
     - +258.6
   * - 22
     - 93ce6c9 (SRAM clock gates)
     - 2
     - ECO stage in main's build, sign-off's bench, size, slack, power and routing checks
     - +9.3
     - 0.0
     - +9.3
     - 0, 0
     - 0
     - 13,834
     - +355.7
     - +242.1
   * - 23
     - 93ce6c9 (release 1.2)
     - 2
     - one clean ``make signoff`` of ac3b6e9, SIGNOFF PASS
     - +9.3
     - 0.0
     - +9.3
     - 0, 0
     - 0
     - 13,834
     - +355.7
     - +242.1
   * - 24
     - ac3b6e9 (release 1.2), at 769 ps
     - 2
     - global route, trial of grade 1300
     - -79.8
     - -3.24
     - +10.6
     - 0, 0
     - not routed
     - 14,129
     - +271.0
     - +136.0
   * - 25
     - c846c15 (grade 1300), at 769 ps
     - 2
     - ECO stage, flow's extracted timing
     - +10.2
     - 0.0
     - +9.3
     - 0, 0
     - 0
     - 14,204
     - +208.9
     - +192.8
   * - 26
     - c846c15 (grade 1300)
     - 2
     - whole sign-offs with ``--record``, SIGNOFF PASS at 769 and 833 ps
     - +10.2 (769 ps), +74.2 (833 ps)
     - 0.0
     - +9.3
     - 0, 0
     - 0
     - 14,204
     - +208.9 (769 ps)
     - +192.8 (769 ps)
   * - 27
     - ff6dd40 (repairs)
     - 2
     - whole sign-offs with ``--record``, SIGNOFF PASS at 769 and 833 ps
     - +37.1 (769 ps), +101.1 (833 ps)
     - 0.0
     - +7.8
     - 0, 0
     - 0
     - 14,147
     - +213.0 (769 ps)
     - +102.4 (769 ps)
   * - 28
     - ed27e9e (release 1.3)
     - 2
     - one clean ``make signoff`` of ed27e9e, SIGNOFF PASS at 769 and 833 ps
     - +37.1 (769 ps), +101.1 (833 ps)
     - 0.0
     - +7.8
     - 0, 0
     - 0
     - 14,147
     - +213.0 (769 ps)
     - +102.4 (769 ps)

The SRAMs add 47,312 um2 in every run. Rows marked 1.1 are release 1.1's ECO on the layout of
release 1.0 in the same run, whose figures are those of the ECO's repair stage. Up to run 10 the routed figures are those of the router's
own extraction and timer. From run 10 again on, the final stages are extracted and timed as
sign-off does it, one corner a session.

The closure candidates since the mesh grid give these further figures. Insertion delay and skew
are the flow's clock report (``make clock-report``), at the clock tree stage with placement
parasitics for run 12 and at the ECO stage with extracted wires from run 14 on. Up to run 15
the clock report extracted the wires with the router's own extraction, which gives the clock
trunk a third of the resistance. From run 16 on it reads the flow's extraction, which matches
sign-off's. The drop is the
sign-off's ir check where it ran, and the flow's estimate otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Starting utilization
     - SLVT share
     - Insertion SS, FF (ps)
     - Skew SS, FF (ps)
     - SRAM offset SS, FF (ps)
     - Drop VDD, VSS
   * - 10
     - 55.9%
     - not measured
     - 376.3, 267.4
     - 29.0, 32.7
     - 48.6, 22.2
     - 2.40%, 1.69% (estimate)
   * - 12
     - 55.9%
     - 2.0%
     - 365.1, 260.5
     - 18.8, 24.2
     - 44.7, 22.0
     - 1.37%, 1.75% (estimates)
   * - 14
     - 55.9%
     - 2.0%
     - 362.4, 242.7
     - 29.9, 21.0
     - 44.0, 32.5
     - 1.17%, 1.15%
   * - 15
     - 55.9%
     - 2.0%
     - 362.8, 243.1
     - 29.9, 21.1
     - 44.0, 32.6
     - 1.28%, 1.25%
   * - 16a
     - 55.9%
     - not measured
     - 390.4, 271.8
     - 25.2, 26.6
     - 64.0, 28.2
     - not measured
   * - 16b
     - 55.9%
     - not measured
     - 411.9, 299.6
     - 27.4, 23.0
     - 72.7, 46.7
     - not measured
   * - 16c
     - 55.9%
     - not measured
     - 400.6, 292.3
     - 34.1, 32.2
     - 57.0, 32.9
     - not measured
   * - 16d
     - 55.9%
     - not measured
     - 377.6, 265.6
     - 29.5, 22.0
     - 53.7, 29.5
     - not measured
   * - 17
     - 55.9%
     - 2.0%
     - 377.6, 265.6
     - 29.5, 22.0
     - 53.7, 29.5
     - 1.28%, 1.25%
   * - 19 (1.0)
     - 55.9%
     - 2.0%
     - 377.6, 265.6
     - 29.5, 22.0
     - 53.7, 29.5
     - 1.28%, 1.25%
   * - 19 (1.1)
     - 55.9%
     - 2.0%
     - 377.4, 265.6
     - 29.5, 22.2
     - 53.8, 29.5
     - 1.28%, 1.25%
   * - 20 (1.0)
     - 55.9%
     - 2.0%
     - 377.6, 265.6
     - 29.5, 22.0
     - 53.7, 29.5
     - 1.28%, 1.25%
   * - 20 (1.1)
     - 55.9%
     - 2.0%
     - 377.4, 265.6
     - 29.5, 22.2
     - 53.8, 29.5
     - 1.28%, 1.25%
   * - 21
     - 55.9%
     - 2.0%
     - 375.3, 269.3
     - 29.9, 26.5
     - 52.8, 34.2
     - 1.28%, 1.25%
   * - 22
     - 55.9%
     - 2.1%
     - 377.4, 273.2
     - 40.5, 36.6
     - 43.0, 29.1
     - not run
   * - 23
     - 55.9%
     - 2.1%
     - 377.4, 273.2
     - 40.5, 36.6
     - 43.0, 29.1
     - 1.06%, 0.97%
   * - 26
     - 55.9%
     - 8.7%
     - 359.5, 263.2
     - 25.4, 30.4
     - 1.6, 10.2
     - 1.12%, 0.96%
   * - 27
     - 55.9%
     - 11.7%
     - 367.0, 259.4
     - 30.9, 30.3
     - 48.0, 27.3
     - 1.22%, 0.90%
   * - 28
     - 55.9%
     - 11.7%
     - 367.0, 259.4
     - 30.9, 30.3
     - 48.0, 27.3
     - 1.22%, 0.90%

Records: ``01_first_placement.rst``, ``02_engine_count.rst``, ``03_first_route.rst``,
``04_clock_trunk.rst``, ``05_routed_two_engines.rst``, ``06_first_signoff.rst``,
``07_second_signoff.rst``, ``09_power_mesh.rst``, ``10_timing_correlation.rst``,
``11_rail_end_stacks.rst``, ``14_clean_signoff.rst``, ``15_release_signoff.rst``, ``16_clock_trunk_trials.rst``,
``17_release_signoff.rst``, ``18_eco_trials.rst``, ``19_release_signoff.rst``,
``20_release_signoff.rst``, ``21_baseline_signoff.rst``, ``22_sram_clock_gates.rst``, ``23_release_signoff.rst``, ``24_grade_1300_trial.rst``, ``25_grade_1300_closure.rst``, ``26_grade_1300_record.rst``, ``27_repairs_record.rst``, ``28_release_signoff.rst``.
