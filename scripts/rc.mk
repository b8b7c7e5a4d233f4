# wire parasitics: the fit to sign-off's extraction, and the global-route estimate against sign-off
RC_WORK = build/rc
RC_SIGNOFF ?= $(SIGNOFF_OUT)
RC_GRT_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
OPENROAD_RC = timeout 3600 openroad -no_splash -threads 4 -exit

.PHONY: rc-fit rc-correlation
rc-fit:
	mkdir -p $(RC_WORK)
	ODB=$(RC_SIGNOFF)/layout/final.odb LENGTHS=$(RC_WORK)/lengths.csv $(OPENROAD_RC) scripts/rc_lengths.tcl >$(RC_WORK)/lengths.log 2>&1
	$(PYTHON) scripts/rc_fit.py $(RC_SIGNOFF)/parasitics/typ_1p20V_25C.spef $(RC_WORK)/lengths.csv | tee $(RC_WORK)/fit.txt

# the global route must be of the same netlist as the signed-off layout (no repair after it)
rc-correlation:
	mkdir -p $(RC_WORK)
	set -o pipefail; ODB=$(RC_SIGNOFF)/layout/final.odb SPEF=$(RC_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  $(OPENROAD_RC) scripts/rc_correlation.tcl 2>&1 | tee $(RC_WORK)/signoff.log
	grep '^endpoint' $(RC_WORK)/signoff.log | cut -d' ' -f2 >$(RC_WORK)/endpoints.txt
	set -o pipefail; ODB=$(RC_GRT_ODB) RC_FILE=flow/rc.tcl ENDPOINTS=$(RC_WORK)/endpoints.txt \
	  $(OPENROAD_RC) scripts/rc_correlation.tcl 2>&1 | tee $(RC_WORK)/estimate.log
	paste -d' ' <(grep '^endpoint' $(RC_WORK)/signoff.log) <(grep '^endpoint' $(RC_WORK)/estimate.log | cut -d' ' -f3) | \
	  awk '{ error = ($$4 - $$3) / $$3; total += error < 0 ? -error : error; printf "%-60s %8.3f %8.3f\n", $$2, $$3, $$4 } \
	  END { if (NR != 20) exit 1; printf "mean deviation of the estimate: %.1f%%\n", 100 * total / NR }' | tee $(RC_WORK)/correlation.txt
