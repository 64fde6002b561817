include = "signoff/umb_bank.limits.toml"
design = "designs/umb_bank_eco.json"

# The ECO's build and the frozen database it started from. Either may be
# given as another folder that holds copies (-D frozen=FOLDER).
[vars]
eco = "build/umb_bank_eco"
frozen = "build/umb_bank"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# Modes: one SDC, the mode chosen by umb_mode
[[mode]]
name = "func"
sdc = ["constraints/umb_bank.sdc"]
vars = { umb_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/umb_bank.sdc"]
vars = { umb_mode = "shift" }

# Partition port budgets
# The top keeps 0.55 ns of each boundary cycle and 0.15 ns goes to skew and
# clock OCV between the levels, so the outside of the partition takes 0.70 ns.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[macro]]
name = "fakeram_256x128"

# The bank is tested where it stands, so the bench also simulates the top's
# table macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and the four chains stitched during layout, and the RTL ties scan_out low. The ECO's new flop joins one of the chains."

# Macros, pins, outline and clock tree stay as frozen, and no frozen cell
# moves. The ECO draws no supply wiring, and its new cells take the frozen
# rails. The power grid's layers are not compared here, because the nets
# that the ECO routes again may use the same layers.
[frozen]
start = "$frozen/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["queue_free_low_reg", "_14078_"]
reason = "Revision B adds the registered free-low flag (queue_free_low_reg), a new sink on an existing clock leaf. The old refusal gate _14078_ is replaced by the ECO's eco_return_nack_next and removed."

# The grid is fed over the partition's M6 supply pins, which is the default
[power]
mode = "func"

# Partition-level bench of revision B, from the patched copy: refusals,
# queue drain, credits, the scan-enable run that clocks every gated
# register, and the write priority, which no top-level traffic reaches
[[extra_bench]]
top = "umb_bank_tb"
files = ["build/eco/src/tests/umb_bank_tb.sv"]
plusargs = ["+test=refusal", "+test=shift", "+test=random +seed=1", "+test=random +seed=2", "+test=write_priority"]

# At most 300 cells per partition may be added or moved by the ECO
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
