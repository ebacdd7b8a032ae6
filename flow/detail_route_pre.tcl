# CELL LIST
# The antenna repair after detailed routing runs ahead of the routed repair's hook and put a buf_12, which the approved
# list bars, on a port net (signoff-22). The list is set for the whole step.
set_dont_use $::env(DONT_USE_CELLS)
