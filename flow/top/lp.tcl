# Top of B's low-power build: margins apart from the stages' own

# Flat timing of B-LP missed hold by 5.0 ps from res_ready where the top's
# own view met the 10 ps margin, because B-LP's slice registers take the
# cluster's mean clock arrival further from the top's own mean at FF. The
# paths from the inputs are repaired to 20 ps here.
set ::input_hold_margin 20
