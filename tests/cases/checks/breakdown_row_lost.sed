# deliberate bad breakdown: the LVT row of the threshold table is lost, so that the table's rows no longer add up to
# its 'all' row, which speed_grade/power_compare.py must reject
/^LVT /d
