# SIMULATION OF A SELF-CHECKING UNIT BENCH
# $(1) bench file, $(2) its top, $(3) design files, $(4) simulator options. The simulator exits 1 on
# $error or a failed assertion, and the bench's last line must say PASS.
unit_sim = mkdir -p build/unit && \
	poppy sim $(4) $(3) $(1) --top $(2) > build/unit/$(2).log 2>&1; \
	status=$$?; tail -3 build/unit/$(2).log; \
	test $$status -eq 0 && tail -1 build/unit/$(2).log | grep -q PASS
