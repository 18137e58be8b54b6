# Timing, repair and reports of every layout stage aim at sign-off's reading
set_signoff_aim
