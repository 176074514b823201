# The counter checks run inside +test=saturation
