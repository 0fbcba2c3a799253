# Placed top without its eight slices
/^ *- u_slice[0-7] smf_slice /d
