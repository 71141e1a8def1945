name,figure,value
image_pipeline_reduced,excepted_endpoints,336
image_pipeline_reduced,exceptions,16
image_pipeline_reduced,hold_slack_ns,0.020101
image_pipeline_reduced,max_delays_ns,2.61
image_pipeline_reduced,period_ns,1.36
image_pipeline_reduced,setup_slack_ns,0.327249
image_pipeline_reduced,timed_endpoints,498
