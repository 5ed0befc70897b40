# ==========================================================================
# tables_idle_other_layout.sed
# Idle report edit: the layout hash of another DEF
# ==========================================================================

s|\("build/[^"]*/final.def": "\)|\1f00d|
