run,commit,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,note
trial-part-lvt,c7240a8,cobia_part,detailed placement,-172.3,-3988,not run,not run,not run,,LVT and RVT cells only (runs/placement_trial.rst)
trial-part-slvt,c7240a8,cobia_part,detailed placement,-42.7,-372,not run,not run,not run,,LVT RVT SLVT; 8.4% SLVT
trial-top-match1,c7240a8,cobia_prs,detailed placement,-194.9,-8670,not run,not run,not run,,tenant match in one cycle
trial-top-copy,c7240a8,cobia_prs,detailed placement,-158.8,-3782,not run,not run,not run,,own copy of the tag bytes for the match
trial-top-match2,b22a911,cobia_prs,detailed placement,-23.7,-153,not run,not run,not run,,tenant match in two stages; 12.096 um channels
place-part,6d04a6e,cobia_part,detailed placement,-11.7,-128,not run,not run,not run,12085,51% of the core; 8.6% SLVT; make place-part
place-top,6d04a6e,cobia_prs,detailed placement,-38.6,-55,not run,not run,not run,198839,on the placed partition's views; 11.904 um channels; 5.0% SLVT; make place-top
