# Equivalence of the placed partition netlist with the RTL

EQUIV := $(BUILD)/equiv
EQUIV_NETLIST ?= $(PART_BUILD)/place.v
EQUIV_REMOVED := scan_out

.PHONY: equiv-part

# The checker refuses inputs in its working folder and paths through links, so the inputs go one folder
# below it and it runs in the real path of build/equiv. The scan outputs are taken off both sides.
equiv-part: $(PART_BUILD)/place.def
	rm -rf $(EQUIV)/in
	mkdir -p $(EQUIV)/in

# Reference from the RTL
	$(call equiv_reference,$(PART),$(PART_RTL),$(EQUIV_REMOVED),$(EQUIV)/in/reference.v,$(EQUIV)/reference.log)

# Netlist copy without the scan outputs
	perl -s -n \
		-e 'if (/^module\s+\Q$$top\E\b/ .. /\);/) {' \
		-e '  $$head .= $$_; next unless /\);/;' \
		-e '  $$_ = $$head =~ s/\((.*?)\)/"(" . join(",", grep { !m{^\s*\Q$$port\E\s*$$} } split(m{,}, $$1)) . ")"/ser;' \
		-e '}' \
		-e 'print unless /^\s*output\b[^;]*\b\Q$$port\E\s*;/ or /^\s*assign\s+\Q$$port\E\b/;' \
		-- -top=$(PART) -port=$(EQUIV_REMOVED) $(EQUIV_NETLIST) > $(EQUIV)/in/netlist.v
	@if grep -nw $(EQUIV_REMOVED) $(EQUIV)/in/netlist.v; then \
		echo "equiv-part: $(EQUIV_REMOVED) is still used in the netlist copy"; exit 1; fi

# Proof
	cp -r $(PART_BUILD)/synth/stages $(EQUIV)/in/stages
	$(call equiv_job,$(PART),$(EQUIV)/job.yaml)
	$(call prove_equal,$$(readlink -f $(EQUIV)),job.yaml,equiv.log)
	@grep -h Verdict $(EQUIV)/equiv.log
