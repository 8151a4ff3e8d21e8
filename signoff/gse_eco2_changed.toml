# The mutant draw of ECO 2 on the modules that its RTL patch changes (checker, stream unit, ring node):
# every other module is simulated as written
include = ["signoff/gse_eco2.toml"]

[[mutants.keep]]
module = "gse_bundle_receiver"
reason = "unchanged by ECO 2, and drawn over in the draw of gse_eco2"

[[mutants.keep]]
module = "gse_bundle_sender"
reason = "unchanged by ECO 2, and drawn over in the draw of gse_eco2"

[[mutants.keep]]
module = "gse_clock_gate"
reason = "unchanged by ECO 2, and drawn over in the draw of gse_eco2"

[[mutants.keep]]
module = "gse_core_link"
reason = "unchanged by ECO 2, and drawn over in the draw of gse_eco2"

[[mutants.keep]]
module = "gse_drain"
reason = "unchanged by ECO 2, and drawn over in the draw of gse_eco2"

[[mutants.keep]]
module = "gse_engine"
reason = "unchanged by ECO 2, and drawn over in the draw of gse_eco2"

[[mutants.keep]]
module = "gse_ghost_check"
reason = "unchanged by ECO 2, and drawn over in the draw of gse_eco2"

[[mutants.keep]]
module = "gse_loader"
reason = "unchanged by ECO 2, and drawn over in the draw of gse_eco2"

[[mutants.keep]]
module = "gse_reset_sync"
reason = "unchanged by ECO 2, and drawn over in the draw of gse_eco2"

[[mutants.keep]]
module = "gse_results"
reason = "unchanged by ECO 2, and drawn over in the draw of gse_eco2"

[[mutants.keep]]
module = "gse_sram_256x64"
reason = "unchanged by ECO 2, and drawn over in the draw of gse_eco2"

[[mutants.keep]]
module = "gse_status"
reason = "unchanged by ECO 2, and drawn over in the draw of gse_eco2"

[[mutants.keep]]
module = "gse_sync"
reason = "unchanged by ECO 2, and drawn over in the draw of gse_eco2"

[[mutants.keep]]
module = "gse_targets"
reason = "unchanged by ECO 2, and drawn over in the draw of gse_eco2"

[[mutants.keep]]
module = "gse_tile_control"
reason = "unchanged by ECO 2, and drawn over in the draw of gse_eco2"
