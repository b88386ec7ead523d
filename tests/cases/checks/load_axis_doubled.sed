# deliberate bad view: every table's last load point of 92.16 fF moved to 184.32 fF, so that a view comparison by
# extrapolation would read the other view's tables 92 fF beyond their axes and must refuse
s/,92\.16");/,184.32");/
