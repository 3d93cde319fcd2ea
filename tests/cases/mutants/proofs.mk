# MUTANT EQUIVALENCE PROOFS

MUTANT_PROOFS := build/mutant_proofs
MUTANT_CASES := tests/cases/mutants
MUTANT_TIMEOUT := 600

.PHONY: mutant-proofs

# A run gives PASS, FAIL (a failed assertion only), UNKNOWN, TIMEOUT or ERROR, and is ok when
# that matches the expected verdict. Every run is printed before the target fails.
define mutant_run
	@cd $(MUTANT_PROOFS); \
	start=$$(date +%s); \
	timeout -k 30 $(MUTANT_TIMEOUT) sby -f $(1).sby $(2) > $(1)_$(2).log 2>&1; \
	rc=$$?; \
	case $$rc in 0) verdict=PASS ;; 2) verdict=FAIL ;; 4) verdict=UNKNOWN ;; 8|124|137) verdict=TIMEOUT ;; *) verdict=ERROR ;; esac; \
	if [ $$verdict = FAIL ] && ! grep -q 'summary: *failed assertion' $(1)_$(2).log; then verdict=ERROR; fi; \
	if [ $$verdict = $(3) ]; then result=ok; else result=WRONG; touch wrong; fi; \
	printf '%-20s %-8s expected %-5s %4ss  %s\n' $(1)_$(2) $$verdict $(3) $$(( $$(date +%s) - start )) $$result
endef

mutant-proofs:
	rm -rf $(MUTANT_PROOFS)
	mkdir -p $(MUTANT_PROOFS)/rtl
	cp $(MUTANT_CASES)/lane_kind.sby $(MUTANT_CASES)/reload.sby $(MUTANT_CASES)/reload_miter.sv $(MUTANT_PROOFS)/

# Lane with the kind assertions, and a control that lets a status entry carry kind 7
	cp rtl/cae_lane.v $(MUTANT_PROOFS)/rtl/
	patch -p1 --no-backup-if-mismatch -d $(MUTANT_PROOFS) < $(MUTANT_CASES)/lane_kind.patch
	cp $(MUTANT_PROOFS)/rtl/cae_lane.v $(MUTANT_PROOFS)/lane_kind.v
	sed "s/{1'b0, status_kind,/{1'b1, status_kind,/" $(MUTANT_PROOFS)/lane_kind.v > $(MUTANT_PROOFS)/lane_kind_control.v
	grep -q "{1'b1, status_kind," $(MUTANT_PROOFS)/lane_kind_control.v

# Miter control that compares the reload address outside reload_push
	sed "s/= push\[lane\] ? reload_station\[7:0\] : 8'd0;/= reload_station[7:0];/" \
	  $(MUTANT_PROOFS)/reload_miter.sv > $(MUTANT_PROOFS)/reload_miter_control.sv
	! cmp -s $(MUTANT_PROOFS)/reload_miter.sv $(MUTANT_PROOFS)/reload_miter_control.sv

	$(call mutant_run,lane_kind,proof,PASS)
	$(call mutant_run,lane_kind,control,FAIL)
	$(call mutant_run,reload,proof,PASS)
	$(call mutant_run,reload,control,FAIL)
	@if [ -e $(MUTANT_PROOFS)/wrong ]; then echo "mutant-proofs FAIL"; exit 1; fi; echo "mutant-proofs PASS"
