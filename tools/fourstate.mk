# simulator runs of the checks in scripts/checks.mk, on three threads at most
CHECK_SIM = poppy sim --threads 1 --build-threads 2

# RTL from unknown registers, with a time unit for the files that set none
check_sim_rtl = $(CHECK_SIM) --timescale 1ns/1ps --top $(2) --seed $(3) -f $(1)

# netlists on the generated cell models, without timing
check_sim_gates = $(CHECK_SIM) -nospecify --top $(2) --seed $(3) -f $(1)

# Netlists with the delays and timing checks of an SDF file, read into the
# scope that it names. The SRAMs, which have no specify block, are timed at
# their pins, and the wires into the top's output ports count too. Negative
# limits act as the Liberty gives them, and violations are only reported.
# $(1) file list, $(2) top, $(3) seed, $(4) min or max, $(5) SCOPE=FILE of
# each SDF, $(6) violation report, $(7) SRAM modules
check_sim_sdf = $(CHECK_SIM) --top $(2) --seed $(3) -f $(1) $(foreach file,$(5),-sdf $(4):$(file)) \
	-sdf_port_wires -sdf_macro $(subst $(space),$(comma),$(strip $(7))) -tchk_report $(6)

# The annotation passes when every row of every SDF file was applied to a
# cell of the design, nothing was skipped or unread, and
# no timing check was violated outside the instances that $(3) matches. Those
# are waived and listed by instance and check in $(4) with the reason $(5).
# $(1) simulation log, $(2) violation report, $(3) waived instances, $(4)
# waiver report, $(5) reason
# The simulator does not report instances that no row times, so that is not
# checked.
sdf_summary = awk -v report=$(2) -v waived='$(3)' -v waivers=$(4) -v reason='$(5)' ' \
	function fault(text) { faults = faults (faults == "" ? "" : ", ") text } \
	function count(kind, pattern, line,   parts) { \
		if (!match(line, pattern)) { fault("no " kind " count for " file); return } \
		split(substr(line, RSTART, RLENGTH), parts, /[ (,]+/); total[kind] += parts[2]; \
		if (parts[2] != parts[3]) fault(parts[2] - parts[3] " " kind " rows not applied from " file); \
		if (kind == "INTERCONNECT" && parts[5] != 0) fault(parts[5] " INTERCONNECT rows unresolved in " file) } \
	FILENAME == report { if (FNR == 1) next; \
		if (waived == "" || $$2 !~ waived) { rows++; if (stray == "") stray = $$2; next } \
		apart++; waiver[$$2 "\t" $$4]++; if (!($$2 in stage)) { stage[$$2] = 1; stages++ } next } \
	/^\[sdf\] / { files++; file = $$2; \
		if ($$0 !~ /\(0 not found, 0 CELLTYPE mismatch\)/) fault("cells of " file " not found in the design"); \
		if ($$0 !~ /skipped constructs 0;/ || $$0 !~ /parse errors 0;/) fault("text of " file " skipped or unread"); \
		count("IOPATH", "IOPATH [0-9]+ \\([0-9]+ applied", $$0); \
		count("INTERCONNECT", "INTERCONNECT/PORT [0-9]+ \\([0-9]+ applied, [0-9]+ unresolved", $$0); \
		count("TIMINGCHECK", "TIMINGCHECK [0-9]+ \\([0-9]+ applied", $$0) } \
	/^poppy: (warning|error): / { fault(substr($$0, 8)) } \
	/^\[tchk\] / { checked++; \
		if (match($$0, /[0-9]+ violation/)) violations += substr($$0, RSTART, RLENGTH - 10); else fault("unread violation count") } \
	END { if (files == 0) fault("no SDF was read"); if (checked == 0) fault("no timing-check summary"); \
		if (violations != rows + apart) fault(violations " timing-check violations counted, " rows + apart " rows in " report); \
		if (rows > 0) fault(rows " timing-check violations outside the waived instances, the first at " stray); \
		print "instance\tcheck\tcount\treason" > waivers; close(waivers); \
		for (key in waiver) print key "\t" waiver[key] "\t" reason | ("LC_ALL=C sort >> " waivers); \
		close("LC_ALL=C sort >> " waivers); \
		if (faults != "") { print "sdf: FAIL, " faults; exit 1 } \
		printf "sdf: PASS, %d IOPATH, %d INTERCONNECT and %d TIMINGCHECK rows applied from %d file(s), %s\n", \
			total["IOPATH"], total["INTERCONNECT"], total["TIMINGCHECK"], files, \
			apart ? apart " timing-check violations waived at " stages " synchronizer first stages (" waivers ")" : \
			"no timing-check violation" }' $(1) $(2)
