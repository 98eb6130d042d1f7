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
base,amo_bank,layout,"L8, netlist from the RTL of 6a31072",6a31072,runs/mend_1_3.rst,
base,amo_fop,layout,"L8, netlist from the RTL of 6a31072 (DEF and views byte-equal to L7)",6a31072,runs/mend_1_3.rst,
base,stoat_amo,layout,"L9, L8's placement routed again with the mended scan order hook, netlist from the RTL of 6a31072",f86b48b,runs/mend_1_3.rst,
base,amo_bank,signoff,"whole run, 2026-12-26 03:37 to 03:48 UTC, SIGNOFF PASS (F6)",6a31072,runs/signoff_9.rst,aac569ab80bc733402b7fdd3f95a965f1fef61940c809fe79cf53fe497979e4f
base,amo_fop,signoff,"whole run, 2026-12-26 03:49 to 04:05 UTC, SIGNOFF PASS (F6)",d48e796,runs/signoff_9.rst,48b089ec176054af20b2db53c7f1bc7f680c60963896d9042f4075b324d13073
base,stoat_amo,signoff,"whole run, 2026-12-26 05:54 to 06:42 UTC, SIGNOFF OPEN (ir, pending as a tool item) (F6)",753a6d8,runs/signoff_9.rst,85dbc3ea87e891b10839b73a76d0407addc52366c6b24ada181edb134101805d
r978,amo_bank,layout,"E5, ECO round on L8, no swap; SPEF copied from L8, since the round changes no wire",6a31072,runs/mend_1_3.rst,
r978,amo_fop,layout,"E5, ECO round on L8, 350 swaps; SPEF copied from L8, since the round changes no wire",6a31072,runs/mend_1_3.rst,
r978,stoat_amo,layout,"E5, ECO round on L9, 44 swaps; SPEF copied from L9, since the round changes no wire",f86b48b,runs/mend_1_3.rst,
r978,all,eco_script,"E5, ECO round 2026-12-26 03:35 UTC (partitions) and 04:51 UTC (top)",f86b48b,runs/mend_1_3.rst,
r978,amo_bank,signoff,"whole run, 2026-12-26 04:52 to 05:05 UTC, SIGNOFF OPEN (frozen and its goal, pending as tool items) (F6)",f86b48b,runs/signoff_9.rst,2ab84149786d13c3d03bbf99e9774a68e509e7e93e61f70cfa0e186a375e7674
r978,amo_fop,signoff,"whole run, 2026-12-26 05:05 to 05:20 UTC, SIGNOFF PASS (F6)",f195124,runs/signoff_9.rst,9cc7db55bbbb1e9356da6efe1c1fdb444563ed7fe97dd98c771bdf1d684661e6
r978,stoat_amo,signoff,"whole run, 2026-12-26 06:42 to 07:30 UTC, SIGNOFF OPEN (ir, pending as a tool item; levels, from the bank's OPEN run) (F6)",732b728,runs/signoff_9.rst,905a4927f29d9fcd812a36bf6e25c65d251d6667e6b46a33cf69fca3002b9572
