# SETTINGS
THREADS ?= 3
FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= $(shell command -v laypnr)
PYTHON ?= python3
YOSYS ?= yosys
SIGNOFF_SDC ?= /opt/signoff/sdc.tcl

BLOCK := ocm_bank
TOP := ocm
COPIES := 4
CORNERS := slow fast
MODES := func shift
FINAL_ROOT ?= build
# The layouts of the release: eco, after its ECOs (final: the flow's, before them)
HANDOFF_LAYOUT ?= eco
HANDOFF_DIR ?= build/handoff

PROJECT_DIR := $(CURDIR)
LOGS := $(HANDOFF_DIR)/logs
WORK := $(HANDOFF_DIR)/work
TIMES := $(LOGS)/timings.txt
CHECKS := $(LOGS)/checks.txt
SDC_OUT := $(HANDOFF_DIR)/sdc
NETLIST_OUT := $(HANDOFF_DIR)/netlist
GDS_OUT := $(HANDOFF_DIR)/gds
SPEF_OUT := $(HANDOFF_DIR)/spef
LEF_OUT := $(HANDOFF_DIR)/lef
LIB_OUT := $(HANDOFF_DIR)/lib
MANIFEST := $(HANDOFF_DIR)/MANIFEST.txt
final = $(FINAL_ROOT)/$(1)/$(HANDOFF_LAYOUT)/$(1)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
SRAM_CELLS := fakeram_256x128 fakeram7_256x34
CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_*.lib*)) \
             $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/lib/NLDM/$(cell).lib)

# The rules hold a single model, so both corners extract with index 0.
RCX_MODEL_slow ?= 0
RCX_MODEL_fast ?= 0

# Edge of the signal pins and layers of the supply pins in each abstract
PIN_EDGE_ocm_bank := east
PIN_EDGE_ocm := south
SUPPLY_LAYERS_ocm_bank := M6
SUPPLY_LAYERS_ocm := M8 M9

# Ports taken out of each mode's model
OFF_PORTS_func := scan_in* scan_out*
OFF_PORTS_shift :=

# The FF clock-to-output of every output must stay under this share of the SS one.
FAST_SHARE ?= 0.8

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.ONESHELL:
.NOTPARALLEL:

ifeq ($(PNR_EXE),)
  $(error laypnr not found)
endif
PNR_VERSION := $(shell $(PNR_EXE) -version 2>&1 | head -1)

.PHONY: handoff inputs sdc netlists gds spef lef liberty manifest \
        check-sdc check-views check-log check-netlist check-gds check-spef check-lef check-liberty bad-cases
.DEFAULT_GOAL := handoff

# INPUTS
INPUTS := $(foreach level,$(BLOCK) $(TOP),$(call final,$(level)).odb $(call final,$(level)).v) \
          $(call final,$(TOP)).gds $(call final,$(BLOCK)).gds \
          $(foreach level,$(BLOCK) $(TOP),$(foreach mode,$(MODES),constraints/$(level)_$(mode).sdc)) \
          $(SIGNOFF_SDC) $(RCX_RULES) $(CELL_LIBS) \
          $(addprefix flow/scripts/,handoff_abstract.tcl handoff_spef.tcl handoff_liberty.tcl)

# A router session through the stock flow's run target, which sets the platform's variables. A constraint on a
# port, pin or cell that does not exist only gives a timer warning, so the log is searched for those too.
#   session LEVEL SCRIPT LOG SETTINGS...
check_log = ! grep -E '^\[(ERROR [A-Z]+-[0-9]+|WARNING STA-(0363|0366|0473))\]' $(1) \
            || { echo "handoff: $(1) holds errors or constraints on missing objects"; exit 1; }

define session_function
session() {
  local level=$$1 script=$$2 log=$$3
  shift 3
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
    DESIGN_CONFIG=$(PROJECT_DIR)/flow/$$level/config.mk PROJECT_DIR=$(PROJECT_DIR) \
    WORK_HOME=$(abspath $(WORK))/$$level OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
    LOG_DIR=$(abspath $(LOGS)) RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/$$script RUN_LOG_NAME_STEM=$$log \
    HANDOFF_ODB=$(abspath $(FINAL_ROOT))/$$level/$(HANDOFF_LAYOUT)/$$level.odb "$$@" run > /dev/null \
  || { echo "handoff: session $$log failed, see $(LOGS)/$$log.log"; return 1; }
  ( $(call check_log,$(LOGS)/$$log.log) )
}
endef

# Each step adds its time to the list.
step_start = start=$$(date +%s.%N)
step_end = awk -v name=$@ -v start=$$start -v end=$$(date +%s.%N) \
             'BEGIN { printf "%-10s %6.1f s\n", name, end - start }' | tee -a $(TIMES)

handoff: manifest

# Only this file's views are removed, because other views of the design share the folder.
inputs:
	@rm -rf $(LOGS) $(WORK) $(SDC_OUT) $(NETLIST_OUT) $(GDS_OUT) $(SPEF_OUT) $(LEF_OUT) $(LIB_OUT) $(MANIFEST)
	mkdir -p $(LOGS) $(WORK)
	$(step_start)
	for input in $(INPUTS); do
	  [ -s $$input ] || { echo "handoff: $$input is missing or empty"; exit 1; }
	done
	$(step_end)

# CONSTRAINTS
# The sign-off constraints with every source of the project written out in place. The sign-off helper stays a
# source line. The models are written from copies without set_driving_cell, which the model would count into every
# arc from the clock port.
define resolve_sdc
awk -v helper=$(SIGNOFF_SDC) '
  function inline(file,   line, path, probe) {
    while ((getline line < file) > 0) {
      if (line !~ /^[ \t]*source[ \t]/) { print line; continue }
      path = line
      sub(/^[ \t]*source[ \t]+/, "", path)
      sub(/[ \t]*(;.*)?$$/, "", path)
      if (path == helper) { print line; continue }
      if (path ~ /^\// || path ~ /[$$[]/ || (getline probe < path) <= 0) {
        print "handoff: " file " sources " path ", which can not be read" > "/dev/stderr"
        exit 1
      }
      close(path)
      print "# from " path
      inline(path)
      print "# end of " path
    }
    close(file)
  }
  BEGIN { inline(ARGV[1]) }' $(1) > $(2)
endef

sdc: inputs
	@$(step_start)
	mkdir -p $(SDC_OUT)
	for level in $(BLOCK) $(TOP); do
	  for mode in $(MODES); do
	    $(call resolve_sdc,constraints/$${level}_$$mode.sdc,$(SDC_OUT)/$${level}_$$mode.sdc)
	    sed '/^[[:space:]]*set_driving_cell/d' $(SDC_OUT)/$${level}_$$mode.sdc > $(LOGS)/$${level}_$${mode}_model.sdc
	    echo "sdc $${level}_$$mode.sdc: $$(grep -c '^# from ' $(SDC_OUT)/$${level}_$$mode.sdc || true) files written" \
	      "in place, $$(grep -c '^[[:space:]]*source' $(SDC_OUT)/$${level}_$$mode.sdc || true) source of the helper left" \
	      | tee -a $(CHECKS)
	  done
	done
	$(call views,$(SDC_OUT)/*.sdc)
	$(step_end)

check-sdc:
	@$(call resolve_sdc,$(SDC),/dev/null)

# Every view must exist and hold something.
views = for view in $(1); do [ -s $$view ] || { echo "handoff: $$view is missing or empty"; exit 1; }; done

check-views:
	@$(call views,$(VIEWS))

check-log:
	@$(call check_log,$(LOG))

# NETLISTS
# The flat netlist is the partition's module ahead of the top's. It must parse with the cells as black boxes, link
# with four copies of the partition, and define each module once.
FLAT_NETLIST := $(NETLIST_OUT)/$(TOP)_flat.v

define check_netlist
modules=$$(sed -nE 's/^module +([A-Za-z0-9_$$]+).*/\1/p' $(1))
repeated=$$(echo "$$modules" | sort | uniq -d)
[ -z "$$repeated" ] || { echo "handoff: $(1) defines more than once:" $$repeated; exit 1; }
$(YOSYS) -q -l $(LOGS)/netlist_check.log -p "$(foreach lib,$(CELL_LIBS),read_liberty -lib $(lib);) \
  read_verilog $(1); hierarchy -check -top $(TOP); select -assert-count $(COPIES) $(TOP)/t:$(BLOCK); \
  tee -q -o $(LOGS)/netlist_stat.txt stat" > /dev/null \
  || { echo "handoff: $(1) does not link, see $(LOGS)/netlist_check.log"; exit 1; }
echo "netlist $(notdir $(1)): modules" $$modules", $(COPIES) copies of $(BLOCK)"
endef

netlists: inputs
	@$(step_start)
	mkdir -p $(NETLIST_OUT)
	for level in $(BLOCK) $(TOP); do
	  cp $(FINAL_ROOT)/$$level/$(HANDOFF_LAYOUT)/$$level.v $(NETLIST_OUT)/$$level.v
	done
	cat $(NETLIST_OUT)/$(BLOCK).v $(NETLIST_OUT)/$(TOP).v > $(FLAT_NETLIST)
	$(call views,$(NETLIST_OUT)/*.v)
	{ $(call check_netlist,$(FLAT_NETLIST)); } | tee -a $(CHECKS)
	$(step_end)

check-netlist:
	@mkdir -p $(LOGS)
	$(call check_netlist,$(NETLIST))

# GDS
# The flow's top GDS already holds the partition's layout. It must have the top alone as its top cell, the
# partition's cell as in the partition's own GDS, and every copy of it. The SRAM cells are reported, not judged,
# because the kit's fakeram macros have no layout.
define GDS_CHECK
import sys
import klayout.db as db

gds, block_gds, top_name, block_name, copies = sys.argv[1:6]
sram_names = sys.argv[6:]


def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def placements(parent, child):
    count = 0
    for inst in parent.each_inst():
        if inst.cell_index == child.cell_index():
            count += inst.na * inst.nb if inst.is_regular_array() else 1
    return count


def orientations(parent, child):
    found = {}
    for inst in parent.each_inst():
        if inst.cell_index == child.cell_index():
            code = inst.trans.to_s().split()[0]
            found[code] = found.get(code, 0) + 1
    return ", ".join(f"{count} {code}" for code, count in sorted(found.items()))


layout = db.Layout()
layout.read(gds)
faults = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    faults.append(f"top cells {tops}, not {top_name} alone")
top = layout.cell(top_name)
block = layout.cell(block_name)
if top is None or block is None:
    faults.append(f"no cell {top_name if top is None else block_name}")
else:
    reference = db.Layout()
    reference.read(block_gds)
    expected = own_shapes(reference, reference.cell(block_name))
    found = own_shapes(layout, block)
    placed = placements(top, block)
    print(f"gds {top_name}: {len(tops)} top cell, {placed} copies of {block_name} ({orientations(top, block)}) "
          f"with {found} shapes each, {expected} in the partition's GDS")
    if placed != int(copies):
        faults.append(f"{placed} copies of {block_name}, not {copies}")
    if found == 0 or found != expected:
        faults.append(f"{block_name} holds {found} shapes, its own GDS {expected}")
    for name in sram_names:
        sram = layout.cell(name)
        if sram is None:
            print(f"gds {name}: not in the GDS")
            continue
        shapes = own_shapes(layout, sram) + sram.child_instances()
        state = "no layout (empty cell)" if shapes == 0 else f"layout with {shapes} shapes and instances"
        print(f"gds {name}: {placements(block, sram)} in each {block_name}, {state}")
for fault in faults:
    print(f"handoff: {gds}: {fault}")
sys.exit(1 if faults else 0)
endef
export GDS_CHECK

check_gds = $(PYTHON) -c "$$GDS_CHECK" $(1) $(2) $(TOP) $(BLOCK) $(COPIES) $(SRAM_CELLS)

gds: inputs
	@$(step_start)
	mkdir -p $(GDS_OUT)
	cp $(call final,$(TOP)).gds $(GDS_OUT)/$(TOP).gds
	$(call views,$(GDS_OUT)/$(TOP).gds)
	$(call check_gds,$(GDS_OUT)/$(TOP).gds,$(call final,$(BLOCK)).gds) | tee -a $(CHECKS)
	$(step_end)

check-gds:
	@$(call check_gds,$(GDS),$(BLOCK_GDS))

# PARASITICS
# Each corner is extracted in a session of its own from the final database.
define check_spef
grep -q "^\*DESIGN \"$(2)\"" $(1) || { echo "handoff: $(1) is not of $(2)"; exit 1; }
nets=$$(grep -c '^\*D_NET' $(1) || true)
[ "$$nets" -gt 0 ] || { echo "handoff: $(1) holds no net"; exit 1; }
echo "spef $(notdir $(1)): $$nets nets"
endef

spef: inputs
	@$(step_start)
	$(session_function)
	mkdir -p $(SPEF_OUT)
	declare -A models=($(foreach corner,$(CORNERS),[$(corner)]=$(RCX_MODEL_$(corner))))
	for level in $(BLOCK) $(TOP); do
	  for corner in $(CORNERS); do
	    view=$(SPEF_OUT)/$${level}_$$corner.spef
	    session $$level handoff_spef.tcl spef_$${level}_$$corner HANDOFF_CORNER=$$corner \
	      HANDOFF_RCX_MODEL=$${models[$$corner]} HANDOFF_SPEF=$(abspath $(SPEF_OUT))/$${level}_$$corner.spef
	    $(call views,$$view)
	    { $(call check_spef,$$view,$$level); } | tee -a $(CHECKS)
	  done
	done
	$(step_end)

check-spef:
	@$(call check_spef,$(SPEF),$(DESIGN))

# ABSTRACTS
# Signal pins must lie on the level's pin edge, supply pins only on its supply layers, each on every one of them.
# The partition keeps the supply pins of its database, the top gets its straps as pins.
define check_lef
awk -v macro=$(2) -v edge=$(3) -v layers="$(4)" '
  BEGIN { split(layers, wanted) }
  $$1 == "MACRO" { name = $$2 }
  $$1 == "SIZE" { width = $$2; height = $$4 }
  $$1 == "PIN" { pin = $$2; kind = "SIGNAL" }
  $$1 == "USE" && pin != "" { kind = $$2; sub(/;/, "", kind) }
  $$1 == "LAYER" { layer = $$2 }
  $$1 == "OBS" { pin = ""; obstruction = 1 }
  obstruction && $$1 == "LAYER" { blocked++ }
  $$1 == "RECT" && pin != "" {
    if (kind == "POWER" || kind == "GROUND") {
      supply[pin] = kind
      shapes[pin]++
      on[pin, layer] = 1
      if (index(" " layers " ", " " layer " ") == 0) { print "FAIL supply pin " pin " on " layer; failed = 1 }
    } else {
      signals[pin] = 1
      if ((edge == "south" && $$3 != 0) || (edge == "north" && $$5 != height) ||
          (edge == "west" && $$2 != 0) || (edge == "east" && $$4 != width)) {
        if (!off[pin]++) { print "FAIL signal pin " pin " off the " edge " edge"; failed = 1 }
      }
    }
  }
  $$1 == "END" && $$2 == pin { pin = "" }
  END {
    if (name != macro || width == "") { print "FAIL no macro " macro " with a size"; exit 1 }
    for (p in supply) {
      count[supply[p]]++
      for (i in wanted) if (!on[p, wanted[i]]) { print "FAIL supply pin " p " has no shape on " wanted[i]; failed = 1 }
      summary = summary sprintf(", %s %d shapes", p, shapes[p])
    }
    if (!count["POWER"] || !count["GROUND"]) { print "FAIL no power or no ground pin"; failed = 1 }
    if (!blocked) { print "FAIL no obstruction"; failed = 1 }
    for (p in signals) total++
    printf "lef %s: %s by %s um, %d signal pins on the %s edge%s on %s, obstructions on %d layers\n", \
      macro, width, height, total, edge, summary, layers, blocked
    exit failed
  }' $(1) || { echo "handoff: $(1) fails its checks"; exit 1; }
endef

lef: inputs
	@$(step_start)
	$(session_function)
	mkdir -p $(LEF_OUT)
	declare -A edges=($(foreach level,$(BLOCK) $(TOP),[$(level)]=$(PIN_EDGE_$(level))))
	declare -A layers=($(foreach level,$(BLOCK) $(TOP),[$(level)]="$(SUPPLY_LAYERS_$(level))"))
	for level in $(BLOCK) $(TOP); do
	  view=$(LEF_OUT)/$$level.lef
	  replaced=
	  [ $$level = $(BLOCK) ] || replaced=$${layers[$$level]}
	  session $$level handoff_abstract.tcl abstract_$$level HANDOFF_LEF=$(abspath $(LEF_OUT))/$$level.lef \
	    HANDOFF_SUPPLY_LAYERS="$$replaced"
	  $(call views,$$view)
	  { $(call check_lef,$$view,$$level,$${edges[$$level]},$${layers[$$level]}); } | tee -a $(CHECKS)
	done
	$(step_end)

check-lef:
	@$(call check_lef,$(LEF),$(DESIGN),$(EDGE),$(LAYERS))

# TIMING MODELS
# One session for each level, corner and mode, from the corner's parasitics. The top reads the partition's model of
# the same corner and mode. The functional model must hold no arc of a scan port, the shift model those of every
# scan_in and scan_out, and each FF clock-to-output must be well under the SS one.
define check_modes
awk -v func_model=$(1) '
  FNR == 1 { model = (FILENAME == func_model) ? "func" : "shift" }
  /^    pin\(/ { pin = $$0; gsub(/.*pin\("|"\).*/, "", pin) }
  /related_pin/ { related = $$0; gsub(/.*: "|";.*/, "", related) }
  /timing_type/ && (pin ~ /^scan_/ || related ~ /^scan_/) {
    arcs[model, pin]++
    if (model == "shift") ports[pin] = 1
  }
  /^    pin\("scan_(in|out)\[/ && model == "shift" { port = pin; ports[port] += 0 }
  END {
    for (key in arcs) {
      split(key, part, SUBSEP)
      if (part[1] == "func") { print "FAIL functional model times " part[2]; failed = 1 }
    }
    for (port in ports) {
      if (!arcs["shift", port]) { print "FAIL shift model has no arc on " port; failed = 1 }
      shift_arcs += arcs["shift", port]
      scan_ports++
    }
    if (!scan_ports) { print "FAIL shift model has no scan port"; failed = 1 }
    printf "liberty modes: no scan arc in %s, %d on %d scan ports in %s\n", func_model, shift_arcs, scan_ports, \
      ARGV[2]
    exit failed
  }' $(1) $(2) || { echo "handoff: $(1) and $(2) fail the mode check"; exit 1; }
endef

define check_corners
awk -v share=$(FAST_SHARE) '
  FNR == 1 { model++ }
  /^    pin\(/ { pin = $$0; gsub(/.*pin\("|"\).*/, "", pin) }
  /timing_type/ { edge = ($$3 ~ /^(rising|falling)_edge;/) }
  edge && /cell_(rise|fall)\(/ { take = 1; next }
  take {
    value = $$0
    sub(/.*values\("/, "", value)
    sub(/[,"].*/, "", value)
    if (value + 0 > worst[model, pin]) worst[model, pin] = value + 0
    outputs[pin] = 1
    take = 0
  }
  END {
    for (pin in outputs) {
      if (!((1, pin) in worst) || !((2, pin) in worst)) { print "FAIL " pin " lacks a clock-to-output"; failed = 1; continue }
      ratio = worst[2, pin] / worst[1, pin]
      if (ratio > highest) { highest = ratio; name = pin }
      if (ratio > share) { if (!late++) print "FAIL " pin " FF " worst[2, pin] " ps against SS " worst[1, pin]; failed = 1 }
      count++
    }
    if (!count) { print "FAIL no clock-to-output"; failed = 1 }
    printf "liberty corners: %d outputs, FF clock-to-output at most %.2f of SS (%s)\n", count, highest, name
    exit failed
  }' $(1) $(2) || { echo "handoff: $(2) is not faster than $(1)"; exit 1; }
endef

liberty: sdc spef
	@$(step_start)
	$(session_function)
	mkdir -p $(LIB_OUT)
	declare -A off_ports=($(foreach mode,$(MODES),[$(mode)]="$(OFF_PORTS_$(mode))"))
	for corner in $(CORNERS); do
	  for mode in $(MODES); do
	    for level in $(BLOCK) $(TOP); do
	      name=$${level}_$${corner}_$$mode
	      blocks=
	      [ $$level = $(BLOCK) ] || blocks=$(abspath $(LIB_OUT))/$(BLOCK)_$${corner}_$$mode.lib
	      session $$level handoff_liberty.tcl liberty_$$name HANDOFF_CORNER=$$corner \
	        HANDOFF_SDC=$(abspath $(LOGS))/$${level}_$${mode}_model.sdc \
	        HANDOFF_SPEF=$(abspath $(SPEF_OUT))/$${level}_$$corner.spef \
	        HANDOFF_SKIP_LIBS='$(BLOCK)_*' HANDOFF_BLOCK_LIBS="$$blocks" HANDOFF_OFF_PORTS="$${off_ports[$$mode]}" \
	        HANDOFF_LIBRARY=$$name HANDOFF_LIB=$(abspath $(LIB_OUT))/$$name.lib
	      $(call views,$(LIB_OUT)/$$name.lib)
	      grep -q "^  cell (\"$$level\")" $(LIB_OUT)/$$name.lib || { echo "handoff: $$name.lib has no cell $$level"; exit 1; }
	    done
	  done
	done
	for level in $(BLOCK) $(TOP); do
	  for corner in $(CORNERS); do
	    { $(call check_modes,$(LIB_OUT)/$${level}_$${corner}_func.lib,$(LIB_OUT)/$${level}_$${corner}_shift.lib); } \
	      | tee -a $(CHECKS)
	  done
	  for mode in $(MODES); do
	    { $(call check_corners,$(LIB_OUT)/$${level}_slow_$$mode.lib,$(LIB_OUT)/$${level}_fast_$$mode.lib); } \
	      | tee -a $(CHECKS)
	  done
	done
	$(step_end)

check-liberty:
	@$(call check_modes,$(FUNC_LIB),$(SHIFT_LIB))
	$(call check_corners,$(SLOW_LIB),$(FAST_LIB))

# MANIFEST
define MANIFEST_NOTES
- The GDS is the top with the partition's layout merged in, as one cell $(BLOCK) placed $(COPIES) times.
- The SRAM macros have NO LAYOUT. Their cells are in the GDS but empty, because the kit's fakeram macros
  ($(SRAM_CELLS)) have none. The real SRAM layout must be merged in by whoever holds it.
- The top's abstract keeps the outline, the signal pins on the south edge, obstructions on every layer in use and
  the M8 and M9 supply straps as its VDD and VSS pins. The partition's abstract has its signal pins on the east
  edge and its M6 straps as the supply pins.
- The Liberty models are in ps and fF, one for each corner and mode. Each was written in a session of its own, with
  the mode's constraints less set_driving_cell, propagated clocks and the corner's SPEF. The top's models are built
  on the partition's models of the same corner and mode. The functional models hold no arc of a scan port: holding
  scan_en at 0 leaves the SI checks of the scan flops and the last flop of each chain timed, so the cells on the
  scan port nets are taken out of the timing in that mode. The shift models hold the chains.
- The platform's extraction rules hold a single model, so the slow and fast SPEF of a level are extracted alike and
  carry the same sha256.
- The flat netlist is the partition's module followed by the top's. Its cells are those of the ASAP7 library and
  the fakeram macros.
- The SDC files hold the project's constraints with every file that they source written out in place, except the
  sign-off helper $(SIGNOFF_SDC). That helper defines at_mean_arrival CLOCK, which returns "-clock CLOCK" and,
  once ::clock_tree_built is 1, also "-reference_pin PIN", the clock pin of the register closest to the mean clock
  arrival, so that the port budgets count from the mean latency of the tree. Without the helper, a procedure of
  that name that returns "-clock CLOCK" alone counts the budgets from the ideal clock edge.
endef
export MANIFEST_NOTES

COMMIT := $(shell git describe --always --dirty --abbrev=12)

manifest: sdc netlists gds spef lef liberty
	@$(step_start)
	{
	  echo "OCM HAND-OFF VIEWS"
	  echo
	  echo "design    $(TOP), with $(COPIES) placed copies of the partition $(BLOCK) (u_bank0 to u_bank3)"
	  echo "commit    $(COMMIT) (git describe of HEAD when the views were written)"
	  echo "dirty     $(if $(filter %-dirty,$(COMMIT)),yes: tracked files differ from HEAD,no)"
	  echo "written   $$(date -u '+%Y-%m-%d %H:%M UTC')"
	  echo "router    $(PNR_VERSION)"
	  echo
	  echo "SOURCE DATABASES"
	  for source in $(foreach level,$(BLOCK) $(TOP),$(call final,$(level)).odb $(call final,$(level)).v) \
	                $(call final,$(TOP)).gds; do
	    printf '%s  %s  %s\n' $$(sha256sum $$source | cut -c1-64) "$$(date -u -r $$source '+%Y-%m-%d %H:%M UTC')" $$source
	  done
	  echo
	  echo "VIEWS"
	  printf '%-28s %-8s %-10s %-6s %-34s %s\n' file view corner mode source sha256
	  row() { printf '%-28s %-8s %-10s %-6s %-34s %s\n' $$1 $$2 $$3 $$4 $$5 $$(sha256sum $(HANDOFF_DIR)/$$1 | cut -c1-64); }
	  row gds/$(TOP).gds gds - - $(call final,$(TOP)).gds
	  for level in $(BLOCK) $(TOP); do
	    row lef/$$level.lef lef - - $(FINAL_ROOT)/$$level/$(HANDOFF_LAYOUT)/$$level.odb
	  done
	  for level in $(BLOCK) $(TOP); do
	    for corner in $(CORNERS); do
	      label=$$corner; [ $$corner = slow ] && label='slow(SS)' || label='fast(FF)'
	      for mode in $(MODES); do
	        row lib/$${level}_$${corner}_$$mode.lib liberty $$label $$mode $(FINAL_ROOT)/$$level/$(HANDOFF_LAYOUT)/$$level.odb
	      done
	    done
	  done
	  for level in $(BLOCK) $(TOP); do
	    row netlist/$$level.v verilog - - $(FINAL_ROOT)/$$level/$(HANDOFF_LAYOUT)/$$level.v
	  done
	  row netlist/$(TOP)_flat.v verilog - - "$(FINAL_ROOT)/{$(BLOCK),$(TOP)}/$(HANDOFF_LAYOUT)/*.v"
	  for level in $(BLOCK) $(TOP); do
	    for corner in $(CORNERS); do
	      label=$$corner; [ $$corner = slow ] && label='slow(SS)' || label='fast(FF)'
	      row spef/$${level}_$$corner.spef spef $$label - $(FINAL_ROOT)/$$level/$(HANDOFF_LAYOUT)/$$level.odb
	    done
	  done
	  for level in $(BLOCK) $(TOP); do
	    for mode in $(MODES); do
	      row sdc/$${level}_$$mode.sdc sdc - $$mode constraints/$${level}_$$mode.sdc
	    done
	  done
	  echo
	  echo "NOTES"
	  echo "$$MANIFEST_NOTES"
	  echo
	  echo "CHECKS"
	  cat $(LOGS)/checks.txt
	} > $(MANIFEST)
	rm -rf $(WORK)
	$(step_end)
	awk '{ total += $$2 } END { printf "%-10s %6.1f s\n", "total", total }' $(TIMES) | tee -a $(TIMES)
	echo "handoff: $$(grep -c . $(TIMES)) steps, views and $(MANIFEST) in $(HANDOFF_DIR)"

# BAD INPUTS
bad-cases:
	@sh tests/cases/handoff_bad.sh
