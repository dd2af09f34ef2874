# Deliberate fault for the scan shift check: the first scan flip-flop's
# scan input is tied low, which cuts its chain.
0,/\.SI([^)]*)/s/\.SI([^)]*)/.SI(1'b0)/
