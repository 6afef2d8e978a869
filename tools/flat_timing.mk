# timer of the flat timing check
# laypnr reads the flat top with its eight tiles and times it in about ten
# seconds a session. OpenSTA's sta also runs the script, in about three
# minutes, but it stops the rising clock edge at the always-enabled clock
# gates (ICGx1 with ENA tied high and SE held by case analysis), so most
# registers end unclocked and the check fails there.
FLAT_THREADS = 4
STA = laypnr -threads $(FLAT_THREADS) -no_splash -exit
