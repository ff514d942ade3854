# registers behind clock gates hold any value, a superset of what they hold
proc
opt_clean
select -set gated t:ICGx1_ASAP7_75t_R %x:+[GCLK] %co:+[CLK] w:* %d t:ICGx1_ASAP7_75t_R %d
select -assert-min 1 @gated
cutpoint @gated
cutpoint -blackbox
