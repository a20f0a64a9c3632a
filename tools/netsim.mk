# ==============================================================================
# netsim.mk : simulator commands of the netlist checks
# ==============================================================================

NETSIM_EXE     = poppy
NETSIM_THREADS = 4

# ------------------------------------------------------------------------------
# Options
# ------------------------------------------------------------------------------

# Cells run without their specify blocks, so every cell has zero delay.
# Packages and benches without a timescale of their own take 1 ns / 1 fs,
# which keeps the mux pulse widths exact to the femtosecond.
NETSIM_OPTIONS = --seed 1 --threads $(NETSIM_THREADS) -nospecify --timescale 1ns/1fs

# Bench sources that name cells by their netlist instance names
NETSIM_NETLIST = +define+NETLIST

# Top-level port set of the scan bench
NETSIM_SCAN_TOP = +define+SCAN_TOP

# Every sequential cell starts at a random 0 or 1, and the rest of the
# simulation keeps four states.
NETSIM_RANDOM_START = -initreg random:7

# Plusargs written by the chain tracer: $(call netsim_arguments,FILE)
netsim_arguments = -f $(1)

# ------------------------------------------------------------------------------
# Run: $(call netsim_run,TOP,FILES,LOG,OPTIONS)
# ------------------------------------------------------------------------------

# Passes only on exit 0 with BENCH PASS in the log. The simulator exits 1
# on the bench's $error.
netsim_run = $(NETSIM_EXE) sim $(2) --top $(1) $(NETSIM_OPTIONS) $(4) > $(3) 2>&1; status=$$?; \
	grep -h '^FIGURE\|^FAULT\|^BENCH' $(3); \
	if test $$status -ne 0 || ! grep -q '^BENCH PASS' $(3); then \
	grep -m5 'MISMATCH\|rror' $(3); echo "netlist check failed, exit $$status: $(3)"; exit 1; fi

# ------------------------------------------------------------------------------
# Failing case: $(call netsim_refute,TOP,FILES,LOG,OPTIONS)
# ------------------------------------------------------------------------------

# Passes only when the bench ran and gave BENCH FAIL. A run that does not
# build or ends without a verdict shows nothing about the check.
netsim_refute = $(NETSIM_EXE) sim $(2) --top $(1) $(NETSIM_OPTIONS) $(4) > $(3) 2>&1; status=$$?; \
	grep -h '^FIGURE\|^FAULT\|^BENCH' $(3); \
	if test $$status -eq 0 || ! grep -q '^BENCH FAIL' $(3); then \
	tail -n 5 $(3); echo "expected a failing verdict, exit $$status: $(3)"; exit 1; fi
