# laypnr: time and repair every step as the tool expects sign-off to read
# the routed bank. Not on by default (runs/003).
set_signoff_aim
