# FAULTS
