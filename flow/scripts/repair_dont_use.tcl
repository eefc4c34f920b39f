# The flow's timing repair after placement reads no don't-use list of its
# own, so it would size cells into the barred ones; the stage's list is set here.
set_dont_use $::env(DONT_USE_CELLS)
