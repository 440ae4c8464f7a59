RESET_NETLIST ?= $(OUT)/6_final.v

.PHONY: check-reset-netlist check-reset-netlist-bad

# RESET ON THE NETLIST
# Icarus declines the conditional edge paths in the cell models, which a
# zero-delay run does not use. Any other message from the build stops the check.
define reset_netlist_build
iverilog -g2012 -DFUNCTIONAL -DNETLIST -s reset_tb -o $(2)/reset.vvp \
	checks/reset_tb.sv $(1) $(CELL_VERILOG) $(SRAM_VERILOG) > $(2)/build.log 2>&1
! grep -v 'sorry: ifnone with an edge-sensitive path is not supported' $(2)/build.log
endef

check-reset-netlist: $(RESET_NETLIST)
	rm -rf $(CHECKS_OUT)/reset_netlist
	mkdir -p $(CHECKS_OUT)/reset_netlist
	$(call reset_netlist_build,$(RESET_NETLIST),$(CHECKS_OUT)/reset_netlist)
	vvp -n $(CHECKS_OUT)/reset_netlist/reset.vvp 2>&1 | tee $(CHECKS_OUT)/reset_netlist/reset.log
	grep -q '^RESET PASS' $(CHECKS_OUT)/reset_netlist/reset.log

# The check must reject a netlist in which the m_res_tvalid flop has lost
# its reset, and name that output alone. The flop's D pin is tied to its own
# Q, which is what the flop loads without its reset while the inputs idle,
# however synthesis merged the reset into the gates before D.
check-reset-netlist-bad: $(RESET_NETLIST)
	rm -rf $(CHECKS_OUT)/reset_netlist_bad
	mkdir -p $(CHECKS_OUT)/reset_netlist_bad
	flop_output=$$(sed -n -E 's/.*\\m_res_tvalid\$$_[A-Z]+_[A-Z0-9]+_ +\(\.Q\(([^)]*)\).*/\1/p' $(RESET_NETLIST)) && \
		test -n "$$flop_output" && \
		sed -E '/\\m_res_tvalid\$$_[A-Z]+_[A-Z0-9]+_ +\(\.Q\(/,/;/s/\.D\([^)]*\)/.D('"$$flop_output"')/' $(RESET_NETLIST) \
		> $(CHECKS_OUT)/reset_netlist_bad/netlist.v
	test $$(diff $(RESET_NETLIST) $(CHECKS_OUT)/reset_netlist_bad/netlist.v | grep -c '^>') -eq 1
	$(call reset_netlist_build,$(CHECKS_OUT)/reset_netlist_bad/netlist.v,$(CHECKS_OUT)/reset_netlist_bad)
	! vvp -n $(CHECKS_OUT)/reset_netlist_bad/reset.vvp > $(CHECKS_OUT)/reset_netlist_bad/reset.log 2>&1
	cat $(CHECKS_OUT)/reset_netlist_bad/reset.log
	grep -q '^RESET FAIL: m_res_tvalid is X or Z' $(CHECKS_OUT)/reset_netlist_bad/reset.log
	grep -q 'RESET FAIL: 1 of 8 control outputs' $(CHECKS_OUT)/reset_netlist_bad/reset.log
