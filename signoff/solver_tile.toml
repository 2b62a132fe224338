# ---------------------------------------------------------------------------
# solver_tile.toml  Sign-off configuration of the hardened tile
# ---------------------------------------------------------------------------

include = "signoff/solver_tile.limits.toml"
design  = "designs/solver_tile.json"

# A layout run of its own can be judged with -D layout=FOLDER
[vars]
layout = "build/solver_tile"

[files]
synth = "build/solver_tile/synth.v"
odb   = "$layout/final.odb"
gds   = "$layout/final.gds"

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------

# Directed runs at the tile's own ports (Testbench, section 9)
[[extra_bench]]
top      = "solver_tile_directed_tb"
files    = ["tests/tile/solver_tile_directed_tb.sv"]
plusargs = ["+test=answer_hold", "+test=stray_vector", "+test=pivots", "+test=next_p_ahead",
            "+test=zero_rows", "+test=request_hold"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/solver_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/solver_tile_shift.sdc"]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# Half the period on each side of the boundary (constraints/README.rst)
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"
