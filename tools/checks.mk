SIMULATOR ?= poppy

# $(call simulation_recipe,FILE LIST,TOP,SEED); four-state, with the kit's cell models in their functional form.
# Flops and latches take one time unit from clock to output, because the models' buffers and muxes take
# none and a clock tree built of them would otherwise race the data.
simulation_recipe = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) -DFUNCTIONAL '-DUNIT_DELAY=\#1' -nospecify \
  --threads $(THREADS) --build-threads $(THREADS)
simulation_version = $(SIMULATOR) --version
