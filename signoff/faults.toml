# ============================================================================
# faults.toml  --  the design's own faults, planted for sign-off
# ============================================================================

# ---- release latency -------------------------------------------------------
# Two more stages ahead of the all-banks compare make every measured line
# take 11 cycles, which register 0x11 then reads.
[[fault]]
name  = "release_eleven_cycles"
patch = "tests/faults/release_eleven_cycles.patch"
fails = "bench:run/test=workload"

# ---- SRAM select in idle ---------------------------------------------------
# The FIFO read ports stay selected outside scan test. The bench still
# passes, because a select without a read or write enable changes nothing.
# SIM_NETLISTS is cleared so that the check simulates the patched RTL even
# where the build holds final netlists.
[[fault]]
name    = "fifo_sram_select_held"
patch   = "tests/faults/fifo_sram_select_held.patch"
command = "make check-sram-select SIM_NETLISTS= OWN_CORES=1"
says    = "SRAM select pins high inside a low-power window"

# ---- port reset synchronizer -----------------------------------------------
# The crossings check reads the synthesized netlist of the patched RTL.
# Synthesis runs in a folder of its own, and its database replaces the
# copy's files.odb, so no built file of the project is written through.
[[fault]]
name  = "port_reset_one_stage"
patch = "tests/faults/port_reset_one_stage.patch"
build = """
rm -rf build/flow/top/fault-synth &&
make -o bank-abstract top-synth TOP_RUN=fault-synth BANK_RUN=$bank_run BANK_ABSTRACT=6_final FLOW_CORES=1 &&
mkdir -p build/flow/top/$top_run/results &&
cp --remove-destination build/flow/top/fault-synth/results/1_synth.odb build/flow/top/$top_run/results/6_final.odb
"""
fails = "crossings:reset/core_rst_n"

# ---- slot credit -----------------------------------------------------------
# A slot credit returned at release, before the slot has drained.
[[fault]]
name  = "credit_at_release"
patch = "tests/faults/credit_at_release.patch"
fails = "bench:run/test=errors"

# ---- decoder port ----------------------------------------------------------
# A word popped while ready is low never reaches the skid register.
[[fault]]
name  = "decoder_word_lost"
patch = "tests/faults/decoder_word_lost.patch"
fails = "bench:run/test=reset_core"

# ---- input buffer overflow -------------------------------------------------
# The stored part of an overflowing burst is not closed at its newest word.
[[fault]]
name  = "overflow_end_unmarked"
patch = "tests/faults/overflow_end_unmarked.patch"
fails = "bench:run/test=errors"
