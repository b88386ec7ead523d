/pin\("smp_data\[0\]"\)/ { pin = 1 }
pin && /timing_type : hold_rising;/ { hold = 1 }
hold && /rise_constraint/ { table = 1 }
table && match($0, /-?[0-9.]+"\);/) {
    number = substr($0, RSTART, RLENGTH - 3)
    $0 = substr($0, 1, RSTART - 1) sprintf("%.2f", number - 3) substr($0, RSTART + RLENGTH - 3)
    pin = hold = table = 0
}
{ print }
