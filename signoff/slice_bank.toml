# ============================================================================
# slice_bank.toml  --  sign-off configuration of the slice bank partition
# ============================================================================

include = "signoff/slice_bank.limits.toml"
design  = "designs/slice_bank.json"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
