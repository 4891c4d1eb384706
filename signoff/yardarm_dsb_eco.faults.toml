# Faults of release 1.2
