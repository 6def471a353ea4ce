# Turn the ground pin into a signal pin
s/USE GROUND/USE SIGNAL/
