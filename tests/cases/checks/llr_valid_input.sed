s/^ output llr_valid;$/ input llr_valid;/
