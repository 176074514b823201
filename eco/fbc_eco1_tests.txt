+test=saturation_count
