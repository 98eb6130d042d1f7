# Runs and commits of the handoff's files, read by scripts/handoff_collect.py and scripts/handoff_manifest.py
#
# One row for each revision, level and kind of file. Written by hand from the run records named in "record".
# kind layout: GDS, final netlist, SPEF, the partitions' LEF and Liberty, the level's own timing reports, and
#   the ECO round's change list and log (r978). commit is the commit of the flow that made them.
# kind eco_script: the ECO round's script and make rules, copied at "commit" (level "all").
# kind signoff: report.json, the log, the SDC as the sign-off read it and its worst paths, from one whole
#   sign-off run. commit is the commit of the sources that the run judged. report_sha256 ties the run's
#   report.json to the record: it was taken with sha256sum after its verdict, passed checks, end time and
#   figures were found to equal the record and runs/signoff.csv. "none" means no report.json can be tied to
#   the record, and the handoff fails on that row.
revision,level,kind,run,commit,record,report_sha256
base,amo_bank,layout,"L7, netlist from the RTL of df93203",3b4d550,runs/mend_1_2.rst,
base,amo_fop,layout,"L7, netlist from the RTL of df93203",3b4d550,runs/mend_1_2.rst,
base,stoat_amo,layout,"L7, netlist from the RTL of df93203",3b4d550,runs/mend_1_2.rst,
base,amo_bank,signoff,"whole run, 2026-12-25 18:26 to 18:41 UTC, SIGNOFF PASS (F5)",3b4d550,runs/signoff_8.rst,836c113922eb6985743cf7e1ec9c45f843f2ef2d62176e3c95564cf03e1618d4
base,amo_fop,signoff,"whole run, 2026-12-25 18:41 to 18:52 UTC, SIGNOFF PASS (F5)",3b4d550,runs/signoff_8.rst,c748a2b837e61e633074c1f8eccec5d8952af468f0b391bcee1b66c11ee2cabe
base,stoat_amo,signoff,"whole run, 2026-12-25 19:06 to 19:44 UTC, SIGNOFF OPEN (ir, pending as a tool item) (F5)",b163694,runs/signoff_8.rst,7a8049c54580c1557031c894c7d60362a1d89c489d73d64d9f6acdc89bc65711
r978,amo_bank,layout,"E4, ECO round on L7, no swap; SPEF copied from L7, since the round changes no wire",3b4d550,runs/mend_1_2.rst,
r978,amo_fop,layout,"E4, ECO round on L7, 350 swaps; SPEF copied from L7, since the round changes no wire",3b4d550,runs/mend_1_2.rst,
r978,stoat_amo,layout,"E4, ECO round on L7, no swap; SPEF copied from L7, since the round changes no wire",3b4d550,runs/mend_1_2.rst,
r978,all,eco_script,"E4, ECO round 2026-12-25 18:16 UTC",3b4d550,runs/mend_1_2.rst,
r978,amo_bank,signoff,"whole run, 2026-12-25 19:44 to 19:57 UTC, SIGNOFF OPEN (frozen and its goal, pending as tool items) (F5)",b163694,runs/signoff_8.rst,3150475896944900f0bf0148e73a32b5cbc150af5dcb560e90e9d7d4d068d863
r978,amo_fop,signoff,"whole run, 2026-12-25 19:57 to 20:08 UTC, SIGNOFF PASS (F5)",b163694,runs/signoff_8.rst,55cf36c22c33edbf323c836554554b2a3d3751313b69fda1301bbf90d11dceb5
r978,stoat_amo,signoff,"whole run, 2026-12-25 20:08 to 20:46 UTC, SIGNOFF OPEN (ir, frozen and its goal, pending as tool items; levels, from the bank's OPEN run) (F5)",b163694,runs/signoff_8.rst,e75ec586b54accea6c00bd1394c6260fb82579a6cd3b0861f6d07d27bc70dbc5
