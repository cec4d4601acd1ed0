# Named random seeds of ECO 1's bench: seed, functions per host, simulator
# Seed 12107 (run S3) matched a header-only write after a disable to a frame
# taken in the disable's own cycle on release 1.2's bench.
12107 8 verilator
