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
base,amo_bank,layout,"L2, netlist from the RTL of f9d9140",ebde06d,runs/index.rst,
base,amo_fop,layout,"L2, netlist from the RTL of aec1697",ebde06d,runs/index.rst,
base,stoat_amo,layout,"L3, netlist from the RTL of 6e007a5",f90c396,runs/index.rst,
base,amo_bank,signoff,"whole run, 2026-12-24 16:46 to 17:02 UTC, SIGNOFF PASS (F2)",59b8834,runs/signoff_6.rst,c3c82b3333f9c77f173704929a4ea42deb12e583a47c52589d4fe57aac490dec
base,amo_fop,signoff,"whole run, 2026-12-24 17:03 to 17:17 UTC, SIGNOFF PASS (F2)",59b8834,runs/signoff_6.rst,84a281e9b22db1fe20db800d8842a1d13950989634639835607897437232f584
base,stoat_amo,signoff,"whole run, 2026-12-24 17:17 to 18:08 UTC, SIGNOFF OPEN (ir, pending as a tool item) (F2)",59b8834,runs/signoff_6.rst,846c4b906e7b2850fdf34ce172c9a48198f8114e508c6e05f9ba25aadf2c340d
r978,amo_bank,layout,"E1, ECO round on L2; SPEF copied from L2, since the round changes no wire",3a9fd5d,runs/eco_r978.rst,
r978,amo_fop,layout,"E1, ECO round on L2; SPEF copied from L2, since the round changes no wire",3a9fd5d,runs/eco_r978.rst,
r978,stoat_amo,layout,"E1, ECO round on L3; SPEF copied from L3, since the round changes no wire",3a9fd5d,runs/eco_r978.rst,
r978,all,eco_script,"E1, ECO round 2026-12-23 09:47 UTC",3a9fd5d,runs/eco_r978.rst,
r978,amo_bank,signoff,"whole run, 2026-12-24 18:09 to 18:24 UTC, SIGNOFF PASS (F2)",59b8834,runs/signoff_6.rst,f564f646ed30c6bc399ebeadaf0637c9782c2ea9208470f677157de87ff55f05
r978,amo_fop,signoff,"whole run, 2026-12-24 18:25 to 18:38 UTC, SIGNOFF PASS (F2)",59b8834,runs/signoff_6.rst,386fb3bc2069fe5d7ae0558273477b0c57397d9c6d9ddf8cfa81a1c35f173135
r978,stoat_amo,signoff,"whole run, 2026-12-24 18:38 to 19:32 UTC, SIGNOFF OPEN (ir, frozen and its goal, pending as tool items) (F2)",59b8834,runs/signoff_6.rst,b425dfca9f2163004141e48115754a670601abd7cd784b1c2efafa4d679f3f6f
