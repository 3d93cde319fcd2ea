# GRADE: TREE STEP

include flow/g900/config_tree.mk

.PHONY: tree

tree: $(B)/tree.odb

$(B)/tree.odb: | $(RUNTIME_LIBS)

$(B)/tree.stamp: $(B)/cts.odb FORCE
	$(call stamp,$(B)/cts.odb flow/g900/tree.tcl flow/g900/config_tree.mk flow/clock_report.tcl flow/common.tcl \
	  flow/config.mk flow/config_route.mk constraints/cae_func.sdc)

$(B)/tree.odb: $(B)/tree.stamp
	$(OPENROAD) -log $(B)/logs/tree.log flow/g900/tree.tcl
