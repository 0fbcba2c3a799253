# Equivalence of a netlist to its RTL

EQUIV_WALL ?= 1800

# Check one netlist
# Arguments: top, work folder, RTL files, netlist, synthesis stages, clocks,
# held inputs (name: value, comma separated), outputs to drop from the
# reference, Liberty files, and optionally more job lines (key: value, with
# semicolons between lines), such as control_rule: off for a design with
# several clocks, whose crossings are then left unchecked. Pass them in a
# variable where a line holds a comma. The checker refuses a folder reached
# through a symbolic link and inputs in its working folder, so it runs in the
# real folder with its inputs one below. Only its exit code 0 passes.
define equiv_run
	$(call need,EQUIV_EXE,the equivalence check)
	$(call need,SYNTH_EXE,the equivalence reference)
	rm -rf $(2)
	mkdir -p $(2)/in
	cp $(4) $(2)/in/netlist.v
	cp -r $(5) $(2)/in/stages
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(9),--lib $(lib)) $(foreach port,$(8),--remove-port $(port)) \
	  --findings $(2)/in/findings.txt -o $(2)/in/reference.v $(3)
	libs=$$(printf "'%s', " $(9)); clocks=$$(printf "'%s', " $(6)); \
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$${libs%, }|" -e "s|@CLOCKS@|$${clocks%, }|" \
	  -e "s|@CONSTANTS@|$(7)|" -e "s|@WALL@|$(EQUIV_WALL)|" -e "s|@THREADS@|$(THREADS)|" \
	  $(PROJECT)/tools/equiv_job.yaml > $(2)/job.yaml
	$(if $(10),echo '$(strip $(10))' | tr ';' '\n' | sed 's/^ *//' >> $(2)/job.yaml)
	@echo "equivalence of $(notdir $(4)) to the RTL of $(1)"
	cd $$(realpath $(2)) && status=0 && { $(PIN) $(EQUIV) job.yaml > run.log 2>&1 || status=$$?; } && \
	  { grep -h -E 'Verdict|\[error\]' run.log || tail -5 run.log; } && exit $$status
endef

# Check one netlist against another, register by register
# Arguments: top, work folder, golden netlist, candidate netlist, clocks,
# held inputs, Liberty files, and more job lines as for equiv_run. Both
# netlists must have the same ports and register names, as a layout has
# those of its synthesis.
define equiv_pair
	$(call need,EQUIV_EXE,the equivalence check)
	rm -rf $(2)
	mkdir -p $(2)/in
	cp $(3) $(2)/in/golden.v
	cp $(4) $(2)/in/netlist.v
	libs=$$(printf "'%s', " $(7)); clocks=$$(printf "'%s', " $(5)); \
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$${libs%, }|" -e "s|@CLOCKS@|$${clocks%, }|" \
	  -e "s|@CONSTANTS@|$(6)|" -e "s|@WALL@|$(EQUIV_WALL)|" -e "s|@THREADS@|$(THREADS)|" \
	  $(PROJECT)/tools/equiv_pair_job.yaml > $(2)/job.yaml
	$(if $(8),echo '$(strip $(8))' | tr ';' '\n' | sed 's/^ *//' >> $(2)/job.yaml)
	@echo "equivalence of $(notdir $(4)) to $(notdir $(3))"
	cd $$(realpath $(2)) && status=0 && { $(PIN) $(EQUIV) job.yaml > run.log 2>&1 || status=$$?; } && \
	  { grep -h -E 'Verdict|\[error\]' run.log || tail -5 run.log; } && exit $$status
endef
