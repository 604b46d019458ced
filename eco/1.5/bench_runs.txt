# Bench runs that release 1.5 adds to release 1.3's, one run's plusargs a line
