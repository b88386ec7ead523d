/^   \* - smp_valid$/,/^   \* - /s/^     - west$/     - west side/
