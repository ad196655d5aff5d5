# reference model runs: $(SIM_RUN) TOP FILES PLUSARGS
SIM_RUN = poppy sim --top
