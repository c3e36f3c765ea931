Global-route parasitic calibration
==================================

Setup repair at the top's global route (``flow/tss_top/route.tcl`` and ``flow/tss_top/repair.tcl``) times the design on the global route's parasitic estimate, which takes the resistance and capacitance per micron of each layer from the platform. On the fifth pass that repair ended at +8.7 ps, the report of the global-route stage then read -57.5 ps, and the detailed route read -103.5 ps on its extraction before the ECO, each time on the paths from the request registers' ``queue_valid`` into the scoreboard's ``wait_full`` matrix. This record measures that gap on the fifth pass's databases and fits per-layer figures for the estimate to the extraction. The figures are in ``flow/tss_top/estimate_rc.tcl``, which ``make rc-fit`` writes (``scripts/rc_fit.tcl`` for the timing sessions, ``scripts/rc_fit.py`` for the fit).

Comparison
----------

Two sessions timed the same endpoints at SS, with the flow's SS libraries, the SS view of the bank, the constraints of the global-route stage and propagated clocks:

- the estimate session: the global-route stage's database, the platform figures and ``estimate_parasitics -global_routing`` on the routes that the database holds. It reads -57.5 ps and -1,878.7 ps of TNS, as the report of the stage does;
- the extraction session: the detailed-route stage's database, with the seven nets that the ECO stage renames renamed the same way, and the parasitics that the extract step of the ECO stage wrote. It reads -103.5 ps and -4,601.5 ps, as the ECO stage does.

The two databases hold the same 102,167 cells with the same masters. The endpoints were the 200 worst of the extraction and the 579 that the eight ``queue_valid`` registers reach with less than 50 ps of slack, 662 in all. The worst slack of each endpoint was read in both sessions, and the path from the startpoint found in the extraction was reported in full in both. Of these 701 paths, 579 pass the same pins in both sessions, and their slack was split into clock arrivals, cell delay and wire delay (from a driver's output to the load pin). The 2,466 data nets and 224 clock nets on the paths were compared by total capacitance, by Elmore delay to each load and by wire length on each layer, read from the global routes and the routed wires. ``make rc-fit`` repeats the choice of endpoints, both sessions and the figures of the data nets. The split of the paths by term and the comparison by layer below come from the first sessions of this comparison, whose scripts were not committed, and the target does not repeat them. Every session ran on at most 4 threads, and no flow stage was run.

Where the gap comes from
------------------------

Of the 112 ps, 66 ps arose inside the global-route stage, between the end of its setup repair (+8.7 ps) and its own report on the same estimate (-57.5 ps). The other 46 ps lie between that estimate and the extraction at ``u_scoreboard.wait_full[183]``. They are split below for the worst path, and as the mean difference over the 579 paths (estimate minus extraction, where a positive slack difference means an optimistic estimate).

.. list-table:: The estimate and extraction sessions, in ps
   :header-rows: 1

   * - term
     - worst path, estimate
     - worst path, extraction
     - mean difference, 579 paths
   * - slack
     - -57.5
     - -103.5
     - +16.4
   * - launch clock arrival
     - 460.2
     - 440.3
     - +18.8
   * - capture clock arrival
     - 386.3
     - 370.9
     - +14.9
   * - clock reconvergence pessimism
     - 34.0
     - 32.7
     - +1.5
   * - cell delay
     - 915.4
     - 932.9
     - -3.9
   * - wire delay
     - 159.1
     - 190.8
     - -14.8

Over all 662 endpoints the estimated slack is 16.2 ps higher on average (11.4 ps standard deviation), 23.0 ps on the 200 worst, and at most 59.6 ps higher. The gap lies in the data path, mostly in the wires. The clock is not its source. The estimate brings both clock edges 15 to 19 ps late, which lowers its slack by 2.4 ps on average. Library setup times differ by less than 1 ps.

The wires of the 2,184 data nets that have a global route compare as follows. The extracted figures per micron are least-squares fits over these nets against their routed length on each layer, without intercept, the resistance fit with one more term for each via.

.. list-table:: Path nets by layer, estimate and extraction sessions
   :header-rows: 1

   * - layer
     - routed length (um)
     - global-route length over routed
     - extracted C (fF/um)
     - platform C (fF/um)
     - extracted R (ohm/um)
     - platform R (ohm/um)
   * - M2
     - 3,388
     - 1.39
     - 0.184
     - 0.185
     - 31.8
     - 46.2
   * - M3
     - 7,822
     - 1.25
     - 0.163
     - 0.154
     - 32.8
     - 36.3
   * - M4
     - 11,917
     - 1.14
     - 0.218
     - 0.189
     - 17.6
     - 20.3
   * - M5
     - 9,565
     - 1.15
     - 0.186
     - 0.172
     - 18.0
     - 19.3
   * - M6
     - 9,251
     - 1.04
     - 0.226
     - 0.176
     - 11.2
     - 11.9
   * - M7
     - 1,578
     - 1.05
     - 0.191
     - 0.147
     - 11.2
     - 12.5

The gap is capacitance and resistance, and not detours:

- Detours. The global route's wire is 16% longer than the routed wire (50,337 um against 43,522 um), most of all on M2 and M3, which makes the estimate pessimistic.
- Capacitance. Coupling makes up 61% of the extracted capacitance. Per micron of routed wire, the extraction exceeds the platform figures by 15% on M4, 28% on M6 and 30% on M7. The estimated wire capacitance equals 91% of the global-route length at the platform figures, and it came out 8% below the extraction on these nets and 12% below on the 498 nets over 5 fF, which carry most of the wire delay.
- Resistance. Per micron, the extraction lies below the platform figures on every layer (31% on M2), but the routed nets have 35,922 vias against the global route's 23,161, at 16.5 ohm each in the fit. The estimated Elmore delays to the 3,380 loads over 1 ps are 12.8% shorter than the extracted ones on average.
- Short nets. The 1,507 nets under 1 fF come out 2.6 times as heavy in the estimate on average. A least-squares fit that weighted every net alike took M2 and M3 to 0.55 of the platform's capacitance and left the nets over 1 fF 15% light, so no per-layer figure corrects both.

M6 and M7 also carry the RAM straps added in this pass. Whether they cause the extra capacitance on those layers was not measured.

The 66 ps inside the stage were not traced. After its setup repair the stage adds hold and slew buffers, places the design again (cells moved by up to 37.5 um) and routes the changed nets again before its report. Timed on the placement estimate (``estimate_parasitics -placement`` with the platform's ``set_wire_rc``), the same global-route database reads -4.3 ps, and +32.2 ps on the worst path, whose 100 um wire from ``place20339`` to ``clone31433`` then takes 58 ps against 101 ps on the global route's estimate and 113 ps extracted. Which parasitics the repair held for the nets that it changed was not established.

Calibration
-----------

The estimated capacitance of each net is split over the layers in proportion to its global-route length times the platform's capacitance per micron. A non-negative least-squares fit of the extracted wire capacitance on these parts over the 2,184 nets that have a global route gives one factor for each layer, which is then divided by the ratio of the fitted sum to the extracted sum over the nets (1.0214). The design is estimated again with these capacitances and the platform's resistance, the Elmore delay to each load is split the same way by resistance, and a fit over 5,348 loads gives the resistance factors, divided by the same ratio for the delays (0.970). M6 and M7 share one resistance factor, since M7, fitted on its own, came out at 0.64 on 1,659 um of wire.

.. list-table:: Factors on the platform figures and the resulting figures
   :header-rows: 1

   * - layer
     - capacitance factor
     - resistance factor
     - C (fF/um)
     - R (ohm/um)
   * - M2
     - 0.887
     - 1.097
     - 0.1637
     - 50.7
   * - M3
     - 0.972
     - 1.120
     - 0.1497
     - 40.7
   * - M4
     - 1.116
     - 1.286
     - 0.2114
     - 26.1
   * - M5
     - 1.038
     - 1.083
     - 0.1782
     - 20.9
   * - M6
     - 1.249
     - 1.000
     - 0.2201
     - 11.9
   * - M7
     - 1.235
     - 1.000
     - 0.1815
     - 12.5

The first fit, made in the comparison's own sessions, divided the capacitance factors by 1.021 where the exact ratio is 1.0214, so its capacitances stood 0.04% higher, and its calibrated session read -106.3 ps, 384 failing endpoints and -8,839.3 ps of TNS. With those capacitances in place of the fitted ones, the target's resistance fit gives that fit's resistances to all six digits of the file, and its sessions read the same worst slack, TNS and slack errors as that fit.

Via resistances and ``set_wire_rc`` keep the platform figures. One ``set_wire_rc -signal`` figure fitted the same way for the placement estimate (capacitance times 1.29, resistance times 1.09) left the worst slack at -105.3 ps but read -40,694 ps of TNS and 51.3 ps too little slack on the 662 endpoints on average, and so it was not kept.

Results
-------

The table is the one that ``make rc-fit`` printed on the fifth pass's ``5_1_grt.odb``, ``5_2_route.odb`` and ``5_2_eco.spef``. The calibrated session sources the written figures after the platform figures on the global-route database, estimates the parasitics again and reads the same endpoints. The capacitance-only session keeps the platform's resistance. The design-wide rows compare the 1,253 endpoints under 50 ps of the extraction session. Slack errors are the estimate minus the extraction, in ps, and a positive error is an under-estimate of delay. Clock arrival errors are taken over the 403 fitted endpoints whose worst path starts at the same register in both sessions.

.. list-table:: Estimate against extraction, fifth pass, SS
   :header-rows: 1

   * - figure
     - platform figures
     - capacitance only
     - calibrated
     - extraction
   * - worst slack (ps)
     - -57.5
     - -88.5
     - -106.2
     - -103.5
   * - TNS (ps)
     - -1,878.7
     - -4,627.1
     - -8,801.4
     - -4,601.5
   * - endpoints missing setup
     - 96
     - 201
     - 382
     - 231
   * - slack error, 662 endpoints, mean (standard deviation)
     - +16.2 (11.4)
     - 0.0 (10.0)
     - -12.0 (11.2)
     -
   * - largest under-estimate, 662 endpoints
     - 59.6
     - 29.6
     - 18.8
     -
   * - largest over-estimate, 662 endpoints
     - 21.3
     - 31.6
     - 43.5
     -
   * - slack error, design-wide, mean (standard deviation)
     - +17.8 (13.6)
     - +1.1 (11.2)
     - -9.7 (12.4)
     -
   * - largest under-estimate, design-wide
     - 74.7
     - 51.3
     - 44.1
     -
   * - largest over-estimate, design-wide
     - 28.7
     - 38.0
     - 47.9
     -
   * - capacitance error, 959 nets over 1 fF, mean (standard deviation)
     - -4.2% (13.6%)
     - +0.3% (12.0%)
     - +0.3% (12.0%)
     -
   * - Elmore delay error, 3,380 loads over 1 ps, mean (standard deviation)
     - -12.8% (15.9%)
     - -10.3% (15.7%)
     - +0.2% (17.0%)
     -
   * - launch and capture clock arrival error, mean
     - +19.4, +15.0
     - +25.6, +21.1
     - +33.3, +28.0
     -

With the calibration the worst endpoint reads 2.7 ps below the extraction, and the estimate is pessimistic by 12.0 ps on average on the fitted endpoints. Capacitance alone centres the mean but leaves the worst endpoint 15.0 ps optimistic. Outside the fitted endpoints the largest under-estimates were 44.1 ps at ``u_way_queue.push_data[7]``, 23.7 ps at the ``counter_increment`` registers, 18.1 ps at ``u_scoreboard.wait_full[202]`` and 17.2 ps at a bank input (``u_bank3/in_tag[11]``).

The first fit's sessions also split the calibrated paths by term. On the 572 paths that passed the same pins in both sessions, the 10.7 ps of their mean split into 6.4 ps of cell delay (the short nets above), 2.7 ps of clock and 1.6 ps of wire delay. The 224 clock nets came out 11.8% heavy with the platform's figures and 16.2% heavy with the fitted capacitances, which per-layer figures cannot avoid.

Use in the flow
---------------

The file belongs in the global-route stage ahead of its first estimate, sourced from the pre-global-route script of the top (``flow/tss_top/route.tcl``). Each stage reads the platform figures (``setRC.tcl``, or the file named by ``LAYER_PARASITICS_FILE``) when it loads its database, before that script runs, and nothing later in the stage reads them again. The figures then hold for every estimate of the stage, the repair's included. ``LAYER_PARASITICS_FILE`` would replace the platform figures in every stage and is not meant for this file. The ECO and final stages time on extraction and do not read it.

Running the fit
---------------

``make rc-fit`` reads the top's databases from the flow's results by default and writes ``flow/tss_top/estimate_rc.tcl``, whose first line names the generator and its inputs. Its inputs are set as follows.

.. list-table:: Inputs of ``make rc-fit``
   :header-rows: 1

   * - variable
     - default
     - holds
   * - ``RC_FIT_GRT``
     - ``5_1_grt.odb`` of the top
     - the global-route database
   * - ``RC_FIT_ROUTED``
     - ``5_2_route.odb`` of the top
     - the detailed-route database
   * - ``RC_FIT_SPEF``
     - ``5_2_eco.spef`` of the top
     - the extraction that the ECO stage's extract step writes from the detailed route
   * - ``RC_FIT_SDC``
     - ``5_1_grt.sdc`` of the top
     - the constraints of both sessions
   * - ``RC_FIT_BANK_LIB``
     - ``tss_bank_WC.lib`` of the bank
     - the bank's SS view
   * - ``RC_FIT_OUT``
     - ``flow/tss_top/estimate_rc.tcl``
     - the written figures
   * - ``RC_FIT_WORK``
     - ``build/calibration/rc_fit``
     - the sessions' logs and records

The target runs five OpenROAD sessions on 4 threads, one after the other: the extraction session that chooses the endpoints and paths, the platform estimate, the extraction's net records, the capacitance-only estimate and the calibrated estimate, with the two fits between them. On the fifth pass it took 4 to 5 minutes, and no session held more than 1.9 GB. The figures are written only after the calibrated session has been timed. The target stops with a message starting ``rc-fit:`` when an input cannot be read, when the two databases differ in any cell or master, when a net on the chosen paths has no wire in the extraction, when a session finds no path to an endpoint of the extraction or no Elmore delay, and on any line of a record that it cannot parse. The renaming of the nets that share an instance's name follows the ECO stage, since its SPEF carries the new names.

``make rc-fit-case`` runs the target with an extraction that holds one net off the paths (``tests/cases/rc_fit_one_net.spef``) and passes only if the target stops at its first session on path nets without parasitics and writes no figures. On the fifth pass's databases it stopped on all 1,043 of them. The netlist check was seen to stop the platform session once, on a copy of the routed database's cell list in which ``place20339`` had another master. No target repeats that case.

Not measured
------------

- hold at FF, and setup at TT and FF;
- nets other than those on the paths of the 662 endpoints, and other passes or placements, to which the factors may not carry over;
- the global-route stage itself with the file, and which parasitics its repair holds for the nets that it changes;
- the source of the extra capacitance on M6 and M7;
- clock nets on their own, which per-layer figures cannot set apart from data nets;
- via resistances;
- the inside of the bank, which the top times through its Liberty view.
