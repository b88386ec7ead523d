/pin\("smp_data\[0\]"\)/ { pin = 1 }
pin && /timing_type : setup_rising;/ { setup = 1 }
setup && /rise_constraint/ { table = 1 }
table && match($0, /values\("-?[0-9.]+/) {
    number = substr($0, RSTART + 8, RLENGTH - 8)
    $0 = substr($0, 1, RSTART + 7) sprintf("%.2f", number + 5) substr($0, RSTART + RLENGTH)
    pin = setup = table = 0
}
{ print }
