# =============================================================================
# tse_top_audit.toml : the top's timing audit with longer time-outs
# =============================================================================

include = ["signoff/tse_top.toml"]
name = "tse_top"
patience = 12
