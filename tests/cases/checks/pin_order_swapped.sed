# deliberate test bug: the pin names llr_data[4] and llr_data[3] are exchanged in the PINS section of a DEF, so that
# two pins of the east edge stand in each other's place against the order of release 1.2
/^PINS /,/^END PINS/{
s/^    - llr_data\[4\] + NET llr_data\[4\] /    - SWAPPED_PIN + NET llr_data[4] /
s/^    - llr_data\[3\] + NET llr_data\[3\] /    - llr_data[4] + NET llr_data[3] /
s/^    - SWAPPED_PIN + NET llr_data\[4\] /    - llr_data[3] + NET llr_data[4] /
}
