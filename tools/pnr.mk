# Place and route tool and its own options

PNR := laypnr
PNR_THREADS := 8
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -no_splash -exit

# The tree builder spends skew on timing unless bounded; the bound keeps the macro clock pins and the
# port registers near the mean arrival.
PNR_CTS_OPTIONS := -max_skew 40

# Hooks: the tool's own commands that a flow stage hands over to, one file per stage script
PNR_HOOKS := tools/hooks

# A script of our own on a database outside the flow, such as the damage that a fault plants
.PHONY: pnr-script
pnr-script:
	$(PNR_RUN) $(PNR_SCRIPT)
