# The sample inputs lose their input delays, so no path from them is timed.
/smp_valid smp_data/d
