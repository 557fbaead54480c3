# Bad case for scripts/report_regions.py: a 10% ceiling, which the queue
# channels must break
region_ceiling = 10.0
