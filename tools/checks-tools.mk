# Command lines of the project's own checks in scripts/checks.mk
#
# A script fills in {files}, {top}, {work} and {seed}. The simulator runs in
# four states; -nospecify lets the kit's cell models run without their timing
# checks, which hold no delays.

CHECK_SIM = $(POPPY) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  --cache {work}/cache -f {files} --top {top} --seed {seed}

# Timing sessions take OpenROAD's commands
CHECK_TIMER = $(PNR) -exit -no_splash -threads $(CHECK_THREADS)
