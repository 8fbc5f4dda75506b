# Layout picture of a database, without fill, taps and the supply grid
read_db $::env(DATABASE)
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]
save_image -resolution $resolution -display_option {{Instances/Physical/Fill cell} false} -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
