# Hand-off read-back fault: constraints without the clock, which leave every endpoint unconstrained
set_units -time ps -capacitance fF
