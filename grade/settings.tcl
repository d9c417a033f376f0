# Bighorn-LIQ speed grade liq_1ghz: layout settings read after the common ones (flow/settings.tcl), by stage.
# Only what differs from the released blocks stands here; each setting gives the path in the closure record
# (runs/grade_closure.rst) that it answers.
