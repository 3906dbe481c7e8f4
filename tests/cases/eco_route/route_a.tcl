# A route edit under the name that the layout's route stage once read, which must stop the build.
resize_cell spare_g00_inv1 INVx2_ASAP7_75t_R
