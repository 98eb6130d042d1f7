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
base,amo_bank,signoff,"whole run, 2026-12-23 22:08 to 22:26 UTC, SIGNOFF PASS",378de33,runs/signoff_4.rst,15fa4eac02afc1ea36750446430b37f96f8f67a97dedbf10dd75bf3143926296
base,amo_fop,signoff,"whole run, 2026-12-23 22:26 to 22:45 UTC, SIGNOFF PASS",378de33,runs/signoff_4.rst,fafd78c1e21eea55d949758fca466a2ff5ba0cf3e645016f3e5ee4793443af03
base,stoat_amo,signoff,"whole run, 2026-12-23 22:58 to 23:52 UTC, SIGNOFF OPEN (ir, pending as a tool item)",5a9bc3c,runs/signoff_4.rst,75c8cfcce24e99e08ad663db65bd1680b600bdb08e4cbafa02ea6461fe987a53
r978,amo_bank,layout,"E1, ECO round on L2; SPEF copied from L2, since the round changes no wire",3a9fd5d,runs/eco_r978.rst,
r978,amo_fop,layout,"E1, ECO round on L2; SPEF copied from L2, since the round changes no wire",3a9fd5d,runs/eco_r978.rst,
r978,stoat_amo,layout,"E1, ECO round on L3; SPEF copied from L3, since the round changes no wire",3a9fd5d,runs/eco_r978.rst,
r978,all,eco_script,"E1, ECO round 2026-12-23 09:47 UTC",3a9fd5d,runs/eco_r978.rst,
r978,amo_bank,signoff,"whole run, 2026-12-23 23:56 to 2026-12-24 00:13 UTC, SIGNOFF PASS",5a9bc3c,runs/eco_r978.rst,0e71bf2295635e10050b79d5fbbe1c16c858e3b22e2bb8fb798c498066f9afbc
r978,amo_fop,signoff,"whole run, 2026-12-24 00:14 to 00:29 UTC, SIGNOFF PASS",5a9bc3c,runs/eco_r978.rst,6c4394569cb4a3ba0d5af0b3fc4c0737f35f8bd5f563a481a2261ecfdbf4a3ad
r978,stoat_amo,signoff,"whole run, 2026-12-24 03:29 to 04:19 UTC, SIGNOFF OPEN (ir, frozen and its goal, pending as tool items)",0a0032d,runs/eco_r978.rst,31eba8590bb6769c044f8a67c4d86d014cedc0c3d2e2f44429e089b84e027f4e
