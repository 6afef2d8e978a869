# place and route for the layout scripts under flow/
PNR_THREADS = 4
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit
