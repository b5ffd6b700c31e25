name,figure,value
kemi_txbm,excepted_endpoints,766
kemi_txbm,exceptions,23
kemi_txbm,max_delays_ns,1
kemi_txbm,timed_endpoints,144859
kemi_txbm,wire_length_um,1.75369e+06
